Memory domain testbench
=======================

The memory domain testbench drives ``memory_domain`` (the history packers
and writer, the SDRAM controller and the thumbnail cutter) together with the
memory register block ``memory_registers``, joined as the host interface
joins them. Two SDRAM device models sit at its pins as the two x32 devices
of the board. The testbench feeds the corrected head streams of a reference
model run, takes records as the record stream would, and checks the SDRAM
contents, the words read back, the thumbnail stream, the SDRAM protocol, the
line rate, the registers and the domain resets against the specification and
the interface page. It is a Verilator testbench (``tests/units/memory/tb_memory_domain.sv``)
with a Python script (``tests/units/memory/memory.py``) that writes each
run's inputs and checks its outputs, and ``tests/units/memory/run.sh``
builds it once and runs everything.

Running it
----------

You run the short set from the repository root::

   bash tests/units/memory/run.sh

It takes two to three minutes on a loaded 15-core machine, of which the
Verilator build is 45 seconds, because the runs go in parallel, one per core.
The script prints a line as each run finishes, the figures and any failure
of every run, and ends with ``N passed, N failed``. It exits non-zero on any
failure. The long set adds a sweep of faster lines and a run of 4,200 lines
that overwrites the ring, and it takes three to four minutes::

   bash tests/units/memory/run.sh --long

Everything is written to ``build/units_memory``. The model output of each web
is in ``webs/``, and for a run named X you find its inputs and the simulator
output in ``runs/X/`` and the verdict in ``runs/X.check``.

How a run works
---------------

``memory.py prepare`` takes a model run of a web (``python3 -m fgmodel run``
with the flat-fielded pixels) and writes the run's inputs:

==============  ==========================================================================
File            Contents
==============  ==========================================================================
pixels.hex      The 2,048 pixel words of every head of every source line (up to 64)
sources.txt     Per source line and head: ``X_h``, ``seam_left``, ``seam_right`` from
                the model's applied offsets, the blank mark, and the word at which a lost
                head stops
lines.txt       The lines to send: line number, source line, pixel clocks from line start
                to line start, and the word rate
records.txt     Record FIFO entries with the line at which each is taken and a delay
dump.txt        The ring rows that are read back at the end
==============  ==========================================================================

Lines are sent in lockstep on all heads, as the line aligner does. A line is
2,048 words at four words in five pixel clocks (the link rate) or one word a
clock, and the line's place (``history_x_start`` and the seams) changes in the
clock after the start word. A head that the model marks blank sends one word
with ``start``, ``end`` and ``blank``. A head lost within a line sends zeros
from the given word and marks its last word blank. Line numbers may start
anywhere and may restart at 0, so that the ring wraps and starts again.

The model's records are taken one line after their close line, with a random
delay. Drawn records place their windows where the run needs them, including
the left and right edges of the frame and across bank boundaries. About a
third of the records are followed by a line-end entry, whose drop count
(0, 1 or 3) the cutter must add to the blob numbers.

The SDRAM clock at the devices lags the memory clock by 7.5 ns: the CLKOS
phase of 4.0 ns, 3.0 ns from the ODDRX1F to the pad and 0.5 ns of flight, as
in the I/O timing budgets page, section SDRAM. The flight of the data back to
the FPGA (0.5 ns) is added to the devices' tAC and tOH. Every row to be read
back is first filled with a pattern that no line writes.

At the end the testbench reads the status registers and writes the dumped
rows, the thumbnail groups and an event log (line starts, line completions,
records taken, every READ at the pins, resets). ``memory.py check`` then
compares them with the model.

===========================  ======================================================================
Plusarg                      Effect
===========================  ======================================================================
``+folder=DIR``              Folder of the run's inputs and outputs
``+thumb_width=W``           ``THUMB_WIDTH`` written before the lines start, and ``+thumb_height``
``+stall=P``                 ``thumbnail_ready`` is low with P % chance in each clock
``+ready_low_row=R``         ``thumbnail_ready`` is held low from line R for ``+ready_low_rows``
``+memory_reset_row=R``      Memory reset in line R at word ``+memory_reset_word``, held for
                             ``+memory_reset_clocks``
``+start_at_release``        The line after the memory reset starts in the first pixel clock after
                             the reset ends
``+pixel_reset_row=R``       Pixel reset in line R at word ``+pixel_reset_word``, held for
                             ``+pixel_reset_clocks``, the next line ``+restart_gap`` clocks after it
``+garbage_in_reset``        Words of line 3,000 are offered while the pixel reset is held
``+overruns_seen``           ``WRITE_OVERRUNS`` must be above 0 at the end, otherwise 0
``+clock_lag=NS``            Lag of the SDRAM clock at the devices (7.5)
``+sdram_t_rcd=NS``          Overrides a timing figure of both device models, likewise ``t_rp``,
                             ``t_ras``, ``t_rc``, ``t_rrd``, ``t_wr``, ``t_rfc``, ``t_refi``,
                             ``t_ck_cl3``, ``power_up``, ``init_refreshes`` and ``cas_latency``
``+break=CHECK``             Makes the ``registers`` or ``reset`` check expect a wrong outcome
===========================  ======================================================================

SDRAM model
-----------

``tests/models/sdram_model.sv`` is one x32 device. It reports with
``$error`` every violation of the rules below, and the testbench counts them
as failures of the ``protocol`` check.

============================  ===============================================================
Rule                          Figure
============================  ===============================================================
Power-up wait                 No command within 3 us of CKE rising (the testbench sets
                              ``POWER_UP_CLOCKS`` to 400)
Initialisation                A precharge of all banks before the first refresh, and at least
                              2 refreshes before the mode register is loaded
tRCD, tRP, tRAS, tRC, tRRD    20, 20, 42, 63 and 14 ns
tWR, tRFC, tMRD               14 ns, 66 ns and 2 clocks
tRAS max                      120 us
CAS latency                   3 needs a clock of at least 7.0 ns, 2 one of 10 ns
Refresh interval              One refresh owed every 7.8125 us from the mode register load,
                              and never more than 8 owed
Bus use                       Activate of an open bank, access to a closed bank, a refresh or
                              mode load with a bank open, a WRITE while a read word without
                              its DQM mask is available at the WRITE's edge or the next
============================  ===============================================================

A READ registered at clock edge n with CAS latency CL (2 or 3, from the mode
register) drives its word from tAC after edge n + CL - 1 until tOH after edge
n + CL, so the word is available at edge n + CL. DQM registered at edge k
masks the word available at edge k + 2. Between tOH and tAC the model shows
the inverse of the coming word, so a capture in that window gives a wrong
word rather than a lucky match. A WRITE ends the read data, and any word
still to come is not driven.

``tests/units/memory/tb_sdram_model.sv`` tests these rules on one model with
a 12 ns clock, tAC 5.4 ns and tOH 2.7 ns, before the runs start. The script
runs it a second time with ``+break=late``, which makes every case expect
the read data a clock later, and each case must then fail.

===========================  =================================================================
Case                         Pass condition
===========================  =================================================================
read_cl3, read_cl2           The word is on the pins from tAC after edge n + CL - 1 until tOH
                             after edge n + CL, and not 0.3 ns outside that window
dqm_read_latency             DQM of one lane at edge n + 1 (CL 3) leaves that lane undriven,
                             DQM of another lane at edges n and n + 2 does not
write_after_read             A WRITE at edge n + 3 (CL 3) is reported
write_after_read_ends        A WRITE at edge n + 4 is not reported
write_after_masked_read      A WRITE at edge n + 3 with DQM high from edge n + 1 is not reported
===========================  =================================================================

What is checked
---------------

=============  ========================================================================
Check          Pass condition
=============  ========================================================================
history        Every dumped row equals the model's stitched row of its line, with the
               line number in the metadata, byte for byte. A row that no line wrote still
               holds its fill pattern. The row of a line cut by a reset is not compared
thumbnails     The thumbnail stream equals, group by group and in blob order, the
               entries made from the model's windows (``fgmodel.thumbnails.cut``) on the
               expected ring: a header and the packed rows for a cut window, a dropped
               entry with reason 1 for a window whose first row was overwritten or lies
               before the ring's first line. Every group names a blob that asked for a
               thumbnail, and no blob gets two. ``THUMBNAILS_DROPPED`` at the end equals
               the dropped entries taken, plus the requests lost without an entry, plus
               at each memory reset the requests that had neither a dropped entry nor
               the last group of their window taken
order          No READ of a row while a line of that row is being written, and the READs
               at the pins are the windows' words in queue order, each window's first
               READ after its last line completed
read_words     Every word that the controller returns with ``read_data_valid`` equals
               the word that the devices hold at the address of its READ, in the order
               of the READs at the pins, and every READ returns a word. The READs in
               flight at a memory reset are not compared
protocol       No error from either device model
registers      Reset values and access results of the register map, and at the end
               ``SDRAM_STATUS`` 3, ``HISTORY_LINE`` the last line and
               ``THUMBNAILS_DROPPED`` equal to the cutter's ``thumbnails_dropped``
reset          No ``thumbnail_valid`` and no ACTIVE, READ or WRITE at the pins from the
               second and third clock of a memory reset on. An ID read in the first clock
               after the reset answers with status 0, and the settings read back at
               their reset values
bandwidth      ``WRITE_OVERRUNS`` 0 (above 0 after a reset mid-line) and every line
               completed
setup          The simulation finished
=============  ========================================================================

A record taken during a memory reset must give nothing, and the record taken
in the first clock after it must be blob 0 of the new numbering, so both show
in the thumbnails check. Records taken after a memory reset, while
``STREAM_CONTROL`` is back at its reset value, ask for nothing. A window that
is still waiting at the end of the run holds up every later one, because the
cutter judges only the head of its queue.

Runs
----

=============================  ====================================================================
Run                            Stimulus
=============================  ====================================================================
``ci_short``                   48 lines of ``ci_short``, its 7 records, 32 x 16 thumbnails
``offset_slew_wrap``           ``offset_target_slew`` from line 4,070, so the ring wraps. Odd
                               ``X_h`` while the offsets slew to 9, -12 and 16, 64 x 16 windows
                               that wait for their last line, and a clipped 4,096-line record
``lost_midline``               ``head_lost_midline`` from line 65,530, head 1 lost at word 700
``offsets_plus16``             All offsets slewing to +16 (frame 15,664 wide), 256 x 8 windows at
                               the right edge and across banks
``offsets_minus16``            All offsets slewing to -16 (frame 15,568 wide), 8 x 32 windows
``stalled``                    ``ci_short`` with ``thumbnail_ready`` low 60 % of the time
``rate_30k``                   100 lines at 30,000 a second at the link rate, 64 x 64 windows
                               two a line from line 66, so the thumbnail stream never waits
``rate_39k``                   60 lines every 2,570 pixel clocks at the link rate, 120 records of
                               64 x 8 windows at once
``rate_full_2150``             Lines every 2,150 pixel clocks at one word a clock, as above
``reset_memory_midline``       Memory reset 1,000 words into line 20, a record in reset and one in
                               the first clock after it
``reset_memory_line_end``      Memory reset on the last word of line 20, the next line in the first
                               pixel clock after it
``reset_pixel``                Pixel reset 900 words into line 16 with words offered during it, the
                               line numbers starting again at 0 eight clocks later
``reset_pixel_first_clock``    The same with line 0 in the first pixel clock after the reset
``queue_full``                 150 records 32 clocks apart whose windows wait for lines to come,
                               so the queue fills. A reason 3 drop is allowed and needed
``queue_gaps``                 400 records 32 clocks apart as in ``queue_full``, with a line end
                               after 60 % of them, half carrying merger drops, so the blob
                               numbers have gaps. Once all 128 items are in use, a request that
                               does not follow the run is allowed to get no entry
``records_close``              40 records two clocks apart with windows ready to cut
``link_full``                  ``thumbnail_ready`` low for 290 lines. A reason 2 drop is allowed
                               and needed
``long_blob``                  A blob of 610 lines, whose window's last line was written 300
                               lines before its record is taken
``overwritten`` (long)         4,200 lines, then 8 records whose windows are 4,110 to 4,150
                               lines old
=============================  ====================================================================

Broken inputs
-------------

Every check is also run on a bad input, and the runner counts it as passed
only when the named check fails.

======================  =============  =========================================================
Run                     Check          Bad input
======================  =============  =========================================================
break_history           history        One expected pixel byte flipped
break_seam              history        The expected byte at the seam of heads 1 and 2 flipped
break_metadata          history        The expected line number byte flipped
break_thumbnail         thumbnails     One expected thumbnail pixel flipped
break_thumbnail_header  thumbnails     The expected x0 of one header moved by 8
break_dropped           thumbnails     A dropped entry expected not to come
break_order             order          Every line taken as completed 2,000 clocks later
break_lost              thumbnails     One more request of ``queue_gaps`` expected to be lost
break_t_rcd and others  protocol       The device models with tRCD 30, tRP 30, tRAS 70, tRC 90,
                                       tWR 40, tRRD 20 or tRFC 80 ns, a refresh every 6 us,
                                       9 initial refreshes, 5 us of power-up wait, or 9 ns as
                                       the shortest clock at CAS latency 3
break_cas_latency       thumbnails     The device models answer at CAS latency 2
break_read_words        read_words     The same run as ``break_cas_latency``, whose words come
                                       a clock early
break_clock_phase       thumbnails     The SDRAM clock lags by the CLKOS phase alone (4.0 ns)
break_registers         registers      ID expected as 0x4647_5232
break_setup             setup          A run limit of 2,000 memory clocks
break_reset             reset          The first access made one clock before the reset ends
break_overload          bandwidth      Lines back to back at one word a clock (48,800 a second)
======================  =============  =========================================================

Results
-------

The line time at 30,000 lines a second is 4,167 memory clocks. In every
run below the thumbnail stream had more windows waiting than it could send,
and no history word was dropped except in the last one. The rows at 43,500
and 48,200 lines a second come from the long set.

=====================  ==================  ====================  ================================
Lines a second         Pixel clocks, rate  Thumbnail stream      Line start to line completed
=====================  ==================  ====================  ================================
30,000                 3,333, link         124.8 MB/s (64 x 64)  3,312 to 3,749 clocks
38,900                 2,570, link         121.4 MB/s (64 x 8)   3,312 to 3,423 clocks
43,500                 2,300, one a clock  108.7 MB/s (64 x 8)   2,674 to 2,866 clocks
46,500                 2,150, one a clock  71.5 MB/s (64 x 8)    2,676 to 2,866 clocks
48,200                 2,075, one a clock  61.0 MB/s (64 x 8)    2,677 to 2,857 clocks
48,800                 2,049, one a clock  Words dropped         ``break_overload``
=====================  ==================  ====================  ================================

At 30,000 lines a second the thumbnail stream runs at one byte a clock, its
own limit, which is above the 110 MB/s that the Ethernet link can carry.
The write path keeps up to 48,200 lines a second, 60 % above the required
rate, while thumbnail reads wait. Faster lines can only come back to back at
one word a clock, which the heads cannot send. With no backlog, the first
byte of a thumbnail leaves 17 clocks after the later of its record and its
last line, and the last byte of a 32 x 16 window 560 clocks after
(``ci_short``). A window that waits for its last line holds up the windows
behind it, so latencies of a line time or more are normal under load.

The controller's default ``READ_LATENCY`` of 5 captures each word a clock
late, inside the window of the next word. The ``thumbnails`` and
``read_words`` checks therefore fail in all 17 runs that read, and every
other check passes. In ``ci_short`` the first word returned is
``0x707571736e707470``, which belongs to the next READ, where the devices
hold ``0x6f73716e75737573``, and the last word of each segment comes back as
0. With ``READ_LATENCY`` 4 every check passes.

The first version of the RTL failed four checks, which were kept as listed
misses until the RTL was fixed:

* ``long_blob``, thumbnails. The window of a blob longer than about 2 x 256
  lines was dropped with reason 2 (link full) as soon as its record arrived,
  although the link was idle and the window was in the ring.
* ``queue_full``, thumbnails. Requests that found the queue full outside the
  pending drop run got neither a thumbnail nor a dropped entry.
* ``records_close``, thumbnails. Records taken fewer than four clocks apart
  lost their thumbnails without an entry.
* ``reset_pixel_first_clock``, history. A line whose start word arrived in
  one of the first six pixel clocks after a pixel reset ended was dropped
  whole, because the history FIFO holds its write side off for a few clocks
  after a reset.

Two later checks failed on the RTL before the fix that they came with, and
pass now:

* ``queue_gaps``, thumbnails. With every queue item in use, the cutter
  stretched a drop run over a gap in the blob numbers, and reason 3 entries
  named blobs 294, 296 and others that had asked for no thumbnail. The cutter
  now loses such a request and counts it: 58 dropped entries and 230
  requests lost without an entry out of 400, and ``THUMBNAILS_DROPPED`` 288.
* The count after a memory reset. The cutter cleared its count at a reset.
  It now adds the requests still open, 2 in ``reset_memory_midline`` and 6
  in ``reset_memory_line_end``.

The memory design page gives the fixes. A line that starts in the first
pixel clock after a memory reset is not sent, because the testbench waits a
line period after the release first.

What is not checked
-------------------

* The devices see commands and write data with no delay after the memory
  clock edge, so the output setup and hold at the pins are left to the I/O
  timing budgets page. Bus contention on ``sdram_dq`` is not detected,
  because the FPGA's output enable is not visible at the pins.
* A memory reset with the full ``POWER_UP_CLOCKS`` of 200 us stops refreshes
  for longer than the devices allow. The testbench uses 400 clocks, so the
  refresh check cannot see it, and the ring is forgotten anyway.
* Windows 4,032 to 4,095 lines old, where the cutter's overwrite margin and
  the model differ, are not drawn.
* Thumbnail widths and heights outside 8 to 256 and widths that are not a
  multiple of 8 are not written.
* Line numbers near 2^32 are not sent.
