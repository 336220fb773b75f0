Top-level testbench
===================

The top-level testbench runs ``frame_grabber_top`` as it is placed on the
board: its pins, its four PLLs and its I/O cells, under Verilator 5 with the
ECP5 primitive models of ``sim/ecp5``. Four head models send synthetic webs
from the reference model over the 7:1 links at 560 Mb/s a pair, a PHY and
host model controls the device over RGMII, and every datagram that leaves the
device is captured and checked against the model after the run.

================================  ============================================================
File                              Contents
================================  ============================================================
``tests/top/tb_top.sv``           40 MHz oscillator, heads, PHY and host, encoder, trigger
                                  monitor, debug dumps, four-state check
``tests/top/head_model.sv``       One line-scan head: trigger decoder and link transmitter
``tests/top/rgmii_host.sv``       RGMII PHY with the host's request script and the capture
``tests/top/host_script.py``      Case, model run, head words, host requests, and the checks
``tests/top/run.sh``              Runner for every mode below
================================  ============================================================

Running the testbench
---------------------

You run every mode from the top of the checkout. Build products and logs go
to ``build/top/<mode>``. Each run prints its progress and ends with a line
``N passed, N failed``, and it exits non-zero on any failure.

============================================================================================  ==================================================================
Command                                                                                       Run
============================================================================================  ==================================================================
``tests/top/run.sh short``                                                                    CI run, ``make top-short``. The short case twice over, the
                                                                                              second pass disturbed, at the bit level
``tests/top/run.sh long``                                                                     Release run of a full case, ``make full``. Coefficients are
                                                                                              written straight into the RAMs
``tests/top/run.sh coverage``                                                                 ``make coverage``. The short run built with ``--coverage-line``,
                                                                                              line coverage of every RTL file and in total, against 90%
``tests/top/run.sh xcheck``                                                                   CI run, ``make xcheck``. Four-state run in Icarus Verilog, no
                                                                                              unknown output after reset
``tests/top/run.sh netlist``                                                                  ``make netlist``. Smoke test of the synthesized netlist
============================================================================================  ==================================================================

The short run takes about four minutes of wall time, of which about a minute is
the Verilator build. Verilator is called with ``-O3``, the C++ is compiled
with ``-O2`` and ``-j`` over every core, and the model runs on one thread.

Normal operation
----------------

A short run goes through the following steps. The simulated times are those
of the current design.

1. The oscillator starts, the PLLs lock and the power-on reset of 1,024
   memory clocks ends. The heads start sending training words once the
   forwarded reference is steady, and every link locks within 40 us.
2. The host sends an ARP request and opens a session. It reads every register
   that has a fixed reset value and five unlisted addresses.
3. The host replays the protocol cases of the next section.
4. The host writes the registers that the model's ``registers.txt`` lists and
   reads each back, then loads the flat-field coefficients, reads the link
   status of every head, and enables the internal trigger last.
5. The device takes 104 lines at 30,000 lines a second (``INTERNAL_PERIOD``
   3,333). Lines 0 to 47 are the short case ``ci_short`` as it is. Lines 48 to
   95 repeat its defects with the disturbances of the table below, and lines
   96 to 103 are plain web.
6. After the last line the host reads the final counters, and the run ends
   50 us after the host's last answer.

The host finds the current line from the trigger frames that it decodes on
head 0's trigger pair, so every disturbance lands in the line the scenario
names.

=============  =====================================================================================
Line           Disturbance
=============  =====================================================================================
6              The host pauses for 150 us before its next request
10             8 single bit errors on head 2, lane 1, in the idle training words after the line. The
               host later reads 8 word errors in ``LINK_STATUS``, and the head stays locked
52             Head 1 is unplugged for lines 52 to 54, its lanes stop. It is plugged in again
               with training words for lines 55 and 56, and it must lock again by itself
60             Head 2, lane 2, gets a bit error in every fourth word from word 700 of the line until
               the link is lost, then training words for lines 61 and 62
68             Label domain reset, in mid-traffic
76             link_right reset, mid-line. Heads 2 and 3 send training words for lines 77 to 79
86             link_left reset, mid-line. Heads 0 and 1 send training words for lines 87 to 89
94             phy_rx reset
=============  =====================================================================================

Each domain reset is one request: the host reads ``LINE_NOW``, writes the
domain's bit in ``DOMAIN_RESET``, reads ``DOMAIN_STATUS`` and a register of
the domain (status 1), clears the bit, and reads the domain's register twelve
times in a row. The phy_rx domain has no register, so its request only sets
and clears the bit. The next request carries the old session and must be refused
with the next session and sequence 0. The host then opens a new session.

The lines that a head does not deliver are marked missing in the case that the
model runs, so the model's records already hold the blank lines, held
correlation windows and split blobs that the device must produce. The label
domain reset is the one disturbance that the model does not describe. Records
whose lines meet the two lines before the reset to the two lines after it are
left out on both sides, and the log names the window and the number of
records left out.

Heads
-----

A head measures the period of its forwarded ``head_reference`` and derives its
word time (half the period) and bit time (a fourteenth) from it, so it follows
the device's reference as a real head does. It decodes every trigger frame
(start bit, 16-bit tag from bit 0, even parity, stop bit, 100 ns bits) and
sends the header word and 2,048 pixel words of the line that the tag names at
its next word boundary, and training words at all other times. Lane n carries
word bits 7n+6 to 7n, first bit first, and the clock lane sends ``1100011``.

The link words are made by ``fgmodel.link`` from the model's ``head<c>.u16``
and written to ``build/top/<mode>/head<c>.words``, 2,049 big-endian words per
line. A line that the model marks missing is written as zeros, and the head
sends training words in its place.

Each head has its own timing, given as ``+head<h>_timing=`` with nine numbers:
the word phase in bits and in ps after the reference edge, the wander
amplitude in ps and its period in us, and the skews of data lanes 0 to 3 and
of the clock lane in ps.

=====  ==========  ========================  ==============================
Head   Word phase  Lane skews 0, 1, 2, 3, C  Wander
=====  ==========  ========================  ==============================
0      2 bits      0, 446, 893, 446, 0 ps    150 ps, 1,500 us, every head
1      5 bits      893, 0, 446, 0, 446 ps
2      8 bits      446, 893, 0, 893, 893 ps
3      11 bits     0, 0, 893, 446, 446 ps
=====  ==========  ========================  ==============================

The skews are whole quarters of a bit (1,786 ps), and the heads differ in
their word phase by whole bits. This is done on purpose, to keep the run
short. Verilator pays for every time step in which anything changes, and with
every lane on a time of its own the run is about four times slower. You can
set any other timing for a long run.

A head that is plugged in again, or whose link was lost, sends training words
for two line times before it answers triggers again. The model makes the same
assumption (two training lines after an outage). The device needs about
1,700 link clocks of clean training words to lock, more than the 617 idle
words between two lines at 30,000 lines a second.

PHY and host
------------

The PHY model sends the receive clock at 125 MHz plus 100 ppm against the
oscillator, with a triangular phase wander of 300 ps over 700 us on top.
Receive data change a quarter period ahead of each clock edge, as from a PHY
with its receive clock delay on. Transmit data are sampled 2 ns after each
edge of ``rgmii_tx_clock``, as the PHY's own transmit delay does.

``host_script.py prepare`` writes the host's requests to ``frames.txt``. The
host model sends them one after another, fills in the session of the last
acknowledged OPEN where the script asks for it, recomputes the UDP checksum
and the FCS, waits for each answer, and resends a request unchanged after
200 us without one. Every frame from the device goes to ``capture.txt`` with
its time.

=====================  ===========================================================
Script line            Meaning
=====================  ===========================================================
``pause <ns>``         Wait
``line <tag>``         Wait until the trigger frame of that line has been seen
``note <text>``        Copy the text into the capture
``frame``              A frame, then its bytes. The line carries ``<n> <flags>
                       <timeout> <retries> <length>``. Flags: 1 wait for an
                       answer, 2 put in the current session, 4 expect no answer,
                       8 an OPEN whose acknowledgement sets the session, 16 put
                       in the session before the last OPEN
``end``                End of the script
=====================  ===========================================================

Flat-field coefficients
-----------------------

The coefficient RAMs start at unity. The short run loads 64 coefficients of
each head over the register bus (``COEF_ADDRESS``, ``COEF_DATA_LOW``,
``COEF_DATA_HIGH``), in the windows that the seam and interior defects cross,
and the model runs with exactly these coefficients and unity elsewhere. A
register access takes about 0.55 us through the bridge, so the 32,768 writes
of a full load would add about 20 ms of simulated time, which is an hour of
wall time. The long run writes the full coefficients of the model straight
into the RAMs with ``+backdoor_coefficients=<prefix>``, which the build
enables with the define ``BACKDOOR_COEFFICIENTS``. The runner prints every
option that a run uses.

What is checked
---------------

==================================  ================================================================
Check                               Rule
==================================  ================================================================
Records                             Every record of every datagram against the model's
                                    ``records.txt``, as a multiset per close line, with every field
                                    but the blob number
Blob numbers                        Count up from 0 in order of arrival, gaps only for records
                                    reported dropped
Stream datagrams                    Version, type, length, entries, sequence from 0 without gaps
Control answers                     Type, session, sequence, count, opcode and address echo of
                                    every answer, against a running copy of the session rules
Replay                              A repeated request gets the kept response, byte for byte, and
                                    the operation is not executed again
Refusals                            A future sequence, a foreign session and the delayed write of
                                    the first host after a standby host opened are refused with the
                                    expected pair
Dropped requests                    A request with a wrong magic gets no answer
Reset values                        Every register with a fixed reset value, status 2 at unlisted
                                    addresses
Domain resets                       Status 1 during the reset, then only status 0, session advanced,
                                    stale request refused, ``DOMAIN_STATUS`` clear afterwards
Counters                            ``RECORDS_SENT``, ``RECORDS_DROPPED`` (0), ``STREAM_SEQUENCE``,
                                    ``LINE_NOW``, and per head ``MISSED_LINES``, ``SEAM_GAIN``,
                                    ``OVERFLOW_LINES`` and lock, per seam ``OFFSET_APPLIED``,
                                    ``WINDOWS_ACCEPTED`` and ``WINDOWS_HELD``, all against the model
Word errors                         8 injected, 8 counted
Links                               Every head locked before the trigger and at the end
Frames                              FCS, IP checksum and lengths of every frame from the device
Latency                             Every record on the wire before the trigger of its close line
                                    plus 8
Heads                               Every head sent exactly the lines that the model has from it,
                                    and decoded every trigger frame
Trigger                             Frames well formed and equal on all four pairs, one strobe per
                                    trigger
==================================  ================================================================

The testbench also prints, for each reset, how many clocks of the domain
passed between its reset release and the first register request that reached
it.

Other modes
-----------

Long run
  ``run.sh long`` plays ``tests/cases/webs/full_web.json`` (11,400 lines) or
  the case in ``TOP_CASE``, cut to ``TOP_LINES`` lines if set, with the full
  coefficients written through the RAMs and without the disturbances of the
  short run. Its outages are played by the heads. At 25 to 35 us of simulated
  time a second, the full case takes three to four hours.

Coverage
  ``run.sh coverage`` builds the short run with ``--coverage-line``, runs it,
  and reads ``coverage.dat`` with ``verilator_coverage --write-info``. A line
  is a line that Verilator gives a coverage point, which is one per statement
  block. The run prints the share of covered lines per RTL file and in total,
  lists the RTL files without a coverage point (not elaborated, or without
  statements), and fails below 90%.

Four-state run
  ``run.sh xcheck`` compiles the RTL, the primitive models and the testbench
  with Icarus Verilog 13 (``iverilog -g2012``) and plays the start of the
  short run in four-state logic. The host sends only its first three requests
  (ARP, OPEN and the reads of every reset value), and the heads send training
  words until they lock. The last domain reset is released at 9.0 us, and
  from 10 us on the testbench samples the groups below every 100 ns. The run
  ends 5 us after the host's last answer, at 89 us, which takes 80 to 90 s of
  wall time.

  ===================  ==============================================================
  Group                Signals
  ===================  ==============================================================
  Head pins            ``head_reference``, ``head_trigger``, ``head_serial_out``
  SDRAM                Command, address, bank, DQM, CKE and clocks, and DQ when driven
  Host pins            RGMII transmit, MDC, MDIO, ``phy_reset_n``
  Other pins           Strobes, I2C, LEDs, flash and UART
  Resets               Every domain reset, ``domain_in_reset``, ``domain_reset_request``
  Clock status         ``pll_locked``, ``reset_event``
  Links                Lock, training, loss, and the link FIFO handshakes
  FIFOs                Run and record FIFO handshakes and flags
  Line                 ``line_now``
  Register bus         ``valid`` of every request and response between the domains
  ===================  ==============================================================

  An unknown or floating value in any group fails the run, and so do a host
  script that does not finish and a design that Icarus cannot compile. The log
  shows the first three unknown samples of each group and a count per group::

    [xcheck] 10000000 ps: line_now is 00000000000000000000000000000000xxxxxxxx...
    [xcheck] line_now unknown in 790 of 790 samples
    [xcheck] FAIL: 790 unknown or floating values in 790 samples

  These lines come from a copy of ``line_aligner.sv`` without the reset of
  ``line_now``, which is how the check was seen to fail. When Icarus refuses a
  construct or stops on one of its internal assertions, the runner prints each
  place as ``[top] refused <file>:<line>: <kind>: <source line>``. Its notes on
  constant selects in ``always_comb`` only widen a sensitivity list and are not
  counted. Icarus Verilog 13 rejects the constructs of the following table,
  which the RTL and the testbench must avoid.

  ========================================================  ==================================================
  Refused construct                                         Form that Icarus accepts
  ========================================================  ==================================================
  Assignment pattern with member names                      Positional pattern or one field at a time
  Member of an unpacked array element (``stage[3].valid``)  Copy the element to a struct variable, or change
                                                            it in a function that returns it
  Select after a variable index (``taps[head][3]``)         Select the row into a variable first, or pass the
                                                            row to a function
  Variable index into a struct member (``s.distance[h]``)   Copy the member to a packed array
  Enum-typed ternary assigned to an enum variable           ``if`` and ``else``
  ``localparam string`` set from a ternary                  Untyped ``localparam``
  Unpacked array returned by a function, as a parameter     Flat vector read with ``+:``
  Unpacked array or ``ref`` argument of a subroutine        Packed array, return value, or the module variable
                                                            read in place
  ``wait`` on a queue's ``size()`` in an automatic task     Poll the queue on a clock edge
  ========================================================  ==================================================

  The first runs stopped on refused lines of the memory and host RTL. Once
  those were rewritten, the run found one fault: the SDRAM address and bank
  pins were unknown from the release of the memory reset until the first
  precharge and mode commands, which come after the 200 us power-up wait,
  because ``sdram_controller`` did not reset their registers. It resets them
  now, and the run passes with no unknown value in 790 samples.

Netlist smoke test
  ``run.sh netlist`` simulates the synthesized netlist in place of the RTL.
  It reads ``build/synth/frame_grabber.json``, or the file that
  ``TOP_NETLIST`` names, hides its internal names and writes it back to
  Verilog with Yosys. The logic cells (LUT4, CCU2C, TRELLIS_FF,
  TRELLIS_DPR16X4) are simulated with ``cells_sim.v`` and ``simcells.v`` of
  the Yosys installation, and every other primitive, DP16KD and MULT18X18D
  included, with the models of ``sim/ecp5``. The runner copies
  ``cells_sim.v`` into the build folder without its empty DP16KD. Verilator
  is called with ``--x-assign 0``, so the undefined INITVAL bits of the LUT
  RAMs read as zero, and with ``-fno-dfg``, which shortens the conversion of
  the netlist by about a fifth.

  The heads deliver the first 24 lines of the short case, and the run checks
  the records that close in them, every control answer, the stream
  numbering, ``RECORDS_SENT`` and ``LINE_NOW``. The model's other counters
  cover all 48 lines and are not compared. Because the names are hidden, you
  can follow a failing netlist run only at the pins. To look inside, remove
  ``rename -hide`` from the runner, which about doubles the size of the C++.

  The netlist of 115,000 cells (192 DP16KD, 49 MULT18X18D) takes the
  following wall times on a 15-core host that other jobs share:

  ==============================  ============
  Step                            Wall time
  ==============================  ============
  Yosys and the model run         0.5 min
  Verilator conversion            6 to 6.5 min
  C++ build                       5.5 to 8 min
  Simulation to 1.58 ms           4.5 to 5.5 min
  Total                           17 to 21 min
  ==============================  ============

Options
-------

=============================================================================  ==============================================================
Option                                                                         Effect
=============================================================================  ==============================================================
``+timeout_us=<us>``                                                           Fail when the host script has not ended by then
``+progress_us=<us>``                                                          Progress line period (simulated time, lines, records)
``+phy_ppm=<ppm>``                                                             Receive clock offset, 100 by default
``+phy_wander_ps``, ``_us``                                                    Receive clock phase wander and its period
``+oscillator_ppm=<ppm>``                                                      Offset of the 40 MHz oscillator
``+head<h>_timing=<nine numbers>`` Head timing, see Heads
``+heads_on_us=<us>``                                                          Keep the heads unpowered until then
``+encoder_counts=<n>``                                                        Encoder steps forward, then a quarter of them back
``+backdoor_coefficients=<pre>``                                               Write ``<pre><h>.hex`` into the coefficient RAMs (long runs)
``+dump_runs=<prefix>``                                                        Write every run FIFO entry in the model's ``runs<h>.txt`` form
``+dump_pixels=<file>``                                                        Write the corrected pixels of ``+dump_pixel_head`` per line
``+xcheck_us=<us>``                                                            Start the four-state check
``+summary=<file>``                                                            Write the testbench figures that the checker reads
``TOP_CASE``, ``TOP_LINES``                                                    Case file and line count of a run
``TOP_OPTIONS``                                                                Extra options for the simulation, ahead of the runner's own
``TOP_PREPARE_OPTIONS``                                                        Extra options for ``host_script.py prepare`` (``--pixels``)
``TOP_RTL_DIR``, ``TOP_EXTRA_FILES`` Another RTL tree, and extra source files
=============================================================================  ==============================================================

What is not checked
-------------------

* Thumbnails and the SDRAM. The SDRAM pins are only checked for known levels.
* The PHY's own 10 ms reset (``phy_reset_n``). The PHY model answers at once.
* Encoder and external trigger sources. The encoder is turned but no trigger
  comes from it, and ``ENCODER_POSITION`` is not compared.
* A register access in the very first clock after a reset ends. The bridge
  cannot be reached that early from the pins, so the run reports the real
  distance in clocks.
* Jitter on the lanes, and lane timing off the quarter-bit grid in the short
  run.
* The setup UARTs, I2C and the configuration flash, which the board testbench
  covers at the pins of ``board_registers``.
