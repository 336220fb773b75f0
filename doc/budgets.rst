Budgets
=======

Every size and margin of the frame grabber follows from the line rate. At the
top rate of 30,000 lines per second a line lasts 33.33 us, and each unit must
finish the work of one line within that time on average, with its buffers
sized for the worst lines. This page derives those figures from the
requirements, the specification and the RTL, so that you can check the design
and the tests against them. The I/O timing of the pins is in the I/O timing
budgets page.

Line time
---------

===========  =========  ===============  ==================================================  =====
Domain       Clock      Clocks per line  Used by one line                                    Share
===========  =========  ===============  ==================================================  =====
link         80 MHz     2,667            2,049 words (header and 2,048 pixel words)          77%
pixel        100 MHz    3,333            2,048 valid clocks, 8 rest clocks, 4 to start       62%
label        75 MHz     2,500            1,588 for the worst labeler line (measured)         64%
memory       125 MHz    4,167            3,007 of SDRAM bus time (derived below)             72%
===========  =========  ===============  ==================================================  =====

A head sends two 12-bit pixels per 80 MHz word, 160 Mpx/s. The pixel domain
takes two pixels per 100 MHz clock, 200 Mpx/s, so it has 25% headroom over the
link. It follows the link's pace with valid-qualified words, and the headroom
is what lets the line aligner drain a link FIFO that has run ahead. The
about 618 idle link clocks of each line carry training words, which are
never written to the link FIFO.

Labeler line
------------

The labeler works on a line in phases. The sweep matches the runs of line n
against those of line n - 1 with two pointers, and each token advances at
least one pointer. The close walk then visits every root of line n - 1 once,
and it also cuts the interior roots that reach 4,096 lines, so cuts cost no
clocks of their own. With R(n) runs on line n:

=====================  ==================================  ==============
Phase                  Clocks                              Worst line
=====================  ==================================  ==============
Sweep                  R(n) + R(n-1) + 1 tokens, one a     1,025
                       clock
Pipeline drain, evict  fixed                               about 8
Seam edges             16 first and 16 last runs scanned,  about 88
                       5 clocks for each of at most 4
                       seam-edge runs a side
Unions                 union queue, at most 64             64
Close walk             R(n-1) roots, one a clock           512 + 4
Flush walk             seam slots, at most 64              64
Line end               fixed                               2
Bound                                                      1,767
Capacity                                                   2,500
=====================  ==================================  ==============

The bound adds every phase at its own worst. A real line cannot reach all of
them at once, because runs that make 64 seam unions are not also 512
isolated closes. The bound still leaves 29% of the line.

.. list-table:: Measured worst lines (``bash tests/units/label/run.sh`` at commit 441fd80)
   :header-rows: 1

   * - Case
     - ``WORST_LINE_CYCLES``
     - Line ends apart, unpaced
     - First run to line end
   * - ``worst_line_unions``
     - 1,588
     - 1,590
     - 1,894
   * - ``worst_line_closes``
     - 1,585
     - 2,405
     - 3,456

Replace these figures with the ones that the test prints whenever the
labeler or merger changes. The labeler figure must stay at or below 2,500.
The spacing of line ends, which includes the merger, must also stay at or
below 2,500. In the closes case the merger writes 2,048 records at one a
clock after the four labelers have finished, which is why it leaves only 6%
of the line. The first-run-to-line-end figure is a latency, and it counts in
the record latency below, not against the line.

Flush after a pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The time that matters is the one from the end of a pixel reset to the flush
line's line-end entry, because the records of the flush wait behind it. At
the budget's rates the merger finishes every line within a line time, so at
the reset it holds at most one line. A labeler has then ended its lines up to
R - 2 at least, because the run FIFO holds two worst lines, and so it ends at
most lines R - 2 to R and the flush line R + 1. The line lag keeps a labeler
within two lines of the merger, and it is the only bound on the distance
between labelers.

=========================================  ===============================  ========
Step                                       Derivation                       Clocks
=========================================  ===============================  ========
Merger's line in hand                      ``worst_line_closes``, measured  2,410
Labelers end line n(h)                     a whole line's bound, in the     (1,767)
                                           shadow of the merger's line
Records of the flush                       at most 1,024 fragments a head   4,096
                                           (roots of line n(h) - 1 and of
                                           line n(h)), one a clock
Merger scans of lines n(h) to R + 1        four lines, about 290 each       1,160
Total                                                                       7,666
=========================================  ===============================  ========

The labelers' other flush lines take a close walk of at most 1,030 clocks
(512 roots at one event every two clocks) and little more after that. That
ends well before the merger has taken the records, so the merger sets the
pace, and the flush line's line-end entry is written at most 7,666 label
clocks (102 us, 3.1 line times) after the end of the reset. With few open
blobs the figure is the merger's line in hand plus four scans, under 0.5 line
times. The label unit testbench flushes the closes case with 512 roots open
on every head (``flush_worst_line_closes``) and measures 5,065 clocks from
the first flush entry read to the flush line's line end
(``tests/units/label/run.sh`` at 3071a6b), and it fails the case above the
bound.

No run of the new numbering is lost to the flush. Triggers stay off until the
host enables them again after the reset, the first line after the reset is
loaded as ``first`` and has no runs, and its end-of-line entry comes at least
2,048 link clocks (25.6 us) after the first trigger. Runs reach the run FIFO
no sooner than the end of the second line, which is 58.6 us after that
trigger at the reset value of ``TRIGGER_MIN_PERIOD`` (33.0 us and 25.6 us),
and the FIFO holds two worst lines behind them while the labelers finish the
flush.

The record FIFO keeps its limit of 600 records in a burst, and any further
record of the flush is dropped and counted on the flush line's line-end
entry, as in Record FIFO. At most 602 records (512 in the FIFO and 90 in the
datagram buffers) are ahead of the last one taken, which therefore leaves
within five line times of the line-end entry at the sustained 121 records a
line. In the worst case the records of a flush are thus on the wire about 8.0
line times after the end of the reset. The late rule does not apply to them,
because their close lines belong to the numbering before the reset.

Labels and accumulators
~~~~~~~~~~~~~~~~~~~~~~~

A label stays in use while a stored run of the current or previous line names
it, for two lines after it is absorbed, and for a seam fragment until the
merger retires it.

=================================================  =======
Labels in use                                      Bound
=================================================  =======
Named by the runs of line n                        512
Named by the runs of line n - 1                    512
Absorbed on line n - 1, no longer named by a run   511
Seam fragments waiting for the merger              64
Total                                              1,599
=================================================  =======

The table holds 2,048 labels, so it never runs out. Accumulators belong only
to roots whose fragments span two lines, and a fragment of one line keeps its
sums in the run sums beside its run. Every root that holds an accumulator
during the sweep of line n has a run on line n - 1, so at most 512 are held,
and the 512 accumulators have no margin at all. ``worst_line_closes`` holds
none, and the labeler case ``accumulators_full`` holds all 512.

FIFOs
-----

===================  =====================  =====  =====================  ===================
FIFO                 Size                   EBR    Peak need              Margin
===================  =====================  =====  =====================  ===================
Link, per head       512 x 29               1      214 words              298 words
Run, per head        1,024 x 78             5      513 entries            one more worst line
Record               512 x 229              7      burst of 600 records   none, limit
Datagram buffer      2 x 64 entries         2      2 datagrams            19 places each
History, per head    64 x 64 (LUT RAM)      0      38 words               26 words
section
Receive frame        16 x 10 (LUT RAM)      0      6 bytes                10 bytes
===================  =====================  =====  =====================  ===================

Link FIFO
  512 words of 29 bits, one EBR per head. The aligner waits up to
  ``LINE_DEADLINE`` pixel clocks for the other heads' headers, and the early
  head's words pile up at 0.8 words a pixel clock meanwhile. At the reset value
  of 256 that is 205 words. The Gray pointer crossing (3 words), the aligner's
  queue (2) and the line start (4) add 9, so the peak is 214 words and the
  margin 298. The aligner then keeps the heads in step, so the early head
  carries its lead through the line and loses it in the idle words. The depth
  limits ``LINE_DEADLINE`` to (512 - 9) / 0.8 = 628 clocks, and you should
  not set it above 600. The real head skew (one word of trigger alignment and
  the cable differences) is far below the default deadline.

Run FIFO
  1,024 entries of 78 bits, five EBR per head. The run encoder stages a whole
  line and writes it only after the line has ended, at one entry a pixel
  clock, so a line arrives as one burst of at most 513 entries (512 runs and
  the line end). The labeler clears a worst line in about 1,600 label clocks
  (21.3 us), well before the next burst 33.3 us later, so the peak stays at
  one line. The case of the design review (512 runs at the end of line k - 1
  and 512 at the start of line k, peak 708 at 4.9 label clocks a run) assumed
  runs written as they are found. With staging the two bursts are a line
  apart. The FIFO with the matcher's two-entry input queue holds 1,026
  entries, exactly two worst lines, which covers a labeler held back a full
  line by the merger. A third line finds it full, and the encoder then drops
  runs and marks the line overflow, so no run is lost silently. The peak has
  not been measured, because the label domain testbench holds each case in a
  FIFO model. The top-level run of ``back_to_back_full_lines`` must report it.

Record FIFO
  512 entries of 229 bits, seven EBR. The merger writes up to one record a
  label clock (75 M/s), and the record stream takes one every 10 memory
  clocks (12.5 M/s) while a datagram buffer has room and otherwise waits for
  the wire (3.7 M/s). The labelers must never wait for the host, so the
  merger must never wait for this FIFO. A record that finds fewer than two
  entries free is dropped and counted in the label domain, and the count
  reaches ``RECORDS_DROPPED`` and the next datagram's ``records_dropped`` in
  the line's line-end entry. A burst of B records fills
  B - min(90, B x 13.3 ns / 80 ns) places, which stays within 512 up to
  B = 600.

Datagram buffer
  1,024 words of 32 bits, two EBR. It holds two datagrams of 64 entry places,
  one being filled and one queued or on the wire, so the stream builds the
  next datagram while the last one is sent.

History FIFO (not built yet)
  One per head section, pixel to memory domain, 64 bits wide. A head delivers
  two 8-bit pixels per valid pixel clock, 20 M words/s, which is 0.16 words a
  memory clock. The SDRAM schedule below leaves a section unserved for at most
  one read group (8 rows at 14 clocks), the reopening of its write row (8),
  one refresh (12) and one burst of 9 clocks for each of the other three
  sections, 159 clocks in all, which gathers 26 words. With the crossing (4)
  and the burst threshold (8), 38 words are needed, and 64 entries leave a
  margin of 26. In EBR a 64-bit FIFO costs two DP16KD at any depth up to 512,
  eight in all, while 64 entries in LUT RAM cost 64 TRELLIS_DPR16X4 per
  section. LUT RAM is the right choice while EBR is short.

Receive frame FIFO
  16 entries of 10 bits in LUT RAM. The memory domain reads it every clock.
  The two 125 MHz clocks differ by at most 200 ppm (100 ppm each, the
  Ethernet limit), which is 0.3 bytes over a 1,522-byte frame. With the
  pointer crossing the level stays below 6.

SDRAM
-----

The history is two 32 MiB x32 SDR devices on one command bus, a 64-bit word
per 125 MHz clock, 1,000 MB/s at the pins. Each device is 4 banks of 4,096
rows of 512 columns, so a row of both devices is 512 words (4 KiB), and the
four banks of one row number hold a 16 KiB stitched line. The timing figures
below are *assumed* from a typical 256 Mb SDR data sheet (143 MHz grade) and
rounded up to whole 8 ns clocks.

=============================  ==========  ======  ==========================================
Parameter                      Value       Clocks  Note
=============================  ==========  ======  ==========================================
tRCD, activate to command      20 ns       3       assumed
CAS latency                                3       assumed at 125 MHz
tRP, precharge                 20 ns       3       assumed
tWR, write recovery            2 clocks    2       assumed
tRFC, auto refresh             70 ns       9       assumed
tRAS maximum                   100 us              assumed
Refreshes                      8,192 per   4.27    assumed, both devices at once, and twice
                               64 ms       a line  what most 4,096-row parts ask for
=============================  ==========  ======  ==========================================

The schedule writes each line as one row in each of the four banks (four
activations) and fits reads and refreshes around it. A row is never held
open for longer than one section's burst, because a slow line rate would
otherwise pass tRAS maximum.

==========================================  ==========================  ===============
Item per line                               Derivation                  Memory clocks
==========================================  ==========================  ===============
Write data                                  2,048 words and 3 seam      2,051
                                            words written twice with
                                            byte masks
Write activations                           4 x (tRCD + tWR + tRP)      32
Refresh                                     4.27 x (tRFC + tRP)         51
Thumbnail reads, 110 MB/s                   458 words, 57.3 rows of 8   802
                                            words, 14 clocks a row
Reopening write rows after reads            7.2 groups of 8 rows x 8    57
Read to write turnaround                    7.2 groups x 2              14
Total                                                                   3,007
Available                                                               4,167
Margin                                                                  1,160 (28%)
==========================================  ==========================  ===============

A thumbnail row of 64 pixels is 8 words in one bank, and the next row of the
same thumbnail is in the same bank, so reads cannot overlap activations. The
14 clocks are ACTIVE, READ with auto precharge after tRCD, 8 data clocks from
the CAS latency on, and tRP before the next ACTIVE to that bank.

==========================  ============  =============  ====================================
Figure                      Requirements  This design    Note
==========================  ============  =============  ====================================
History writes              468 MB/s      491.5 MB/s     Full 16 KiB stride with metadata
Thumbnail reads             110 MB/s      110 MB/s       Bounded by the Ethernet link
Total moved                 578 MB/s      601.5 MB/s
Efficiency                  70%, so       83%, on 72%    Writes at 98%, reads at 57%
                            700 MB/s      of the bus
==========================  ============  =============  ====================================

The requirements' 468 MB/s is the web's 15,616 pixels a line at 30,000 lines
per second. The ring writes the whole stride instead, 16,384 bytes a line,
because the frame can be 15,664 columns wide and the metadata fills the rest.
That is 5% more, and the total still fits with 28% of the bus time to spare.
The read efficiency is lower than the 70% of the requirements, and the write
efficiency is higher. With the writes and refreshes fixed, the remaining
2,032 clocks would carry 256 MB/s of thumbnail reads, twice what the Ethernet
can take.

Ethernet
--------

A stream datagram carries a 16-byte header and up to 45 entries of 32 bytes,
1,456 bytes of UDP payload. Each frame costs, in byte times of 8 ns:

=================================  =====
Part                               Bytes
=================================  =====
Preamble and start delimiter       8
MAC header                         14
IPv4 header                        20
UDP header                         8
Stream header                      16
Entries, 45 x 32                   1,440
Frame check sequence               4
Inter-frame gap                    12
Frame preparation in the FPGA      8
Total                              1,530
=================================  =====

A full datagram therefore takes 12.24 us and carries 94% record bytes. A
line lasts 4,167 byte times, and the datagram that holds the line's last
records is sent at the end of the line even when it is part-filled.

Sustained rate
~~~~~~~~~~~~~~

Every datagram costs 90 byte times of its own and 32 a record. Three
datagrams a line (two full and one part-filled) carry N records when
270 + 32 N <= 4,167, so up to **121 records a line** (3.63 M records/s) are
all sent when no other frame uses the link. A control response of 64
operations (866 byte times) displaces 27 records of that line, and an ARP
reply (92) displaces 3. The thumbnail stream uses only what the records
leave.

Latency
~~~~~~~

Times are counted from the start of the blob's close line c at the line
aligner (``LINE_NOW`` becomes c). The requirement allows eight line times,
266.7 us.

==========================================  ===============================  ==========
Step                                        Derivation                       Done by
==========================================  ===============================  ==========
Last word of line c at the aligner          2,048 words at 80 MHz, plus      28.2 us
                                            ``LINE_DEADLINE`` (2.56 us)
Runs of line c in the run FIFO              20 pixel clocks, 513 entries     33.4 us
                                            at one a clock
Labelers finish line c                      at most 2,500 label clocks       66.7 us
Merger writes the records of line c         at most 2,048 at one a clock     94.0 us
Records flushed in a datagram               at the sustained rate, next      100.0 us
                                            line start
==========================================  ===============================  ==========

At the sustained rate a record is thus on the wire by about 132 us, four
line times after the start of its close line. The drop rule bounds the rest. A record that is still waiting when
``LINE_NOW`` reaches c + 7 (233.3 us) is dropped and counted, so a record
that is sent was placed in a datagram before then. Its datagram is flushed
at that line start at the latest and then waits, in the transmit arbiter's
order, for the datagram already on the wire (12.2 us), an ARP reply (0.7 us)
and a control response (6.9 us), and takes 12.2 us itself. The record is
therefore on the wire by 233.3 + 32.1 = 265.4 us, 1.3 us inside the limit.
Counted from the end of line c, when the close is first known, the margin is
26.9 us.

The flush must be taken from ``LINE_NOW``. A flush that waits for the
merger's line-end entry can sit behind a long run of late records, each of
which takes 4 memory clocks to drop, and a burst of 1,400 late records delays
it by 45 us.

Bursts
~~~~~~

A line that closes B records, between quiet lines, has them all sent when
B <= 600. The record FIFO sets that limit (see Record FIFO). The wire alone
would allow more. From the labelers' worst finish at 66.7 us to the drop
point at 233.3 us, 13 full datagrams leave, and with the two buffers that are
filled ahead of the wire at least 14 x 45 = 630 records are placed.

The review's case of 2,048 closes in one line (4 x 512) goes as follows:

#. The merger writes the records at one a label clock over 27 us. The first
   600 enter the FIFO or the datagram buffers. Later ones enter only as the
   stream frees a place, one for each record that leaves on the wire (about
   45 while the merger is still writing), and every other record is dropped
   at once and counted.
#. The stream sends the records in the FIFO in order, 45 a datagram, one
   datagram each 12.24 us.
#. When ``LINE_NOW`` reaches c + 7, the wire has had room for at least 630
   records, so nearly all of the 630 to 650 accepted records have been
   placed. Any still waiting are dropped as late, and the last datagram is
   flushed at that line start.
#. In all about 1,400 records are dropped. Every sent record is on
   the wire within 265.4 us of the start of line c, and the labelers never
   wait.

The order of records within one close line is free, so which records of the
burst are sent is not defined. The host learns how many were lost from
``records_dropped``.

Device resources
----------------

The LFE5U-85F has 83,640 LUT4, 208 EBR (DP16KD), 156 MULT18X18D and 4 PLLs,
and the CABGA554 package bonds out 259 user I/O. nextpnr reports 365
TRELLIS_IO sites because it counts every PIO of the die, including those that
this package does not bond out, so 259 is the limit.

The measured figures are the logic cells that nextpnr packs and places for
each unit, from ``make synth`` (Yosys 0.69, ``synth_ecp5 -nowidelut``, the
project's carry map) and the placement of the RTL of commit 2bb6765 in the
tenth place and route run, with each cell counted by its hierarchical name.
TRELLIS_COMB is the logic site count that the device limits: logic LUTs,
carry cells (two sites each) and LUT RAM. A cell at the boundary of two units
can carry the name of the one it drives, so the split is close but not exact.

=====================================  ========================  ==============================
Unit                                   Requirements (LUT, EBR,   Measured (TRELLIS_COMB; FF;
                                       mult)                     EBR; mult)
=====================================  ========================  ==============================
Link receivers (4)                     3,600, 4, 0               5,856; 3,426; 4; 0
Pixel domain: aligner, flat field,     14,000, 56, 24            11,841; 13,210; 60; 16
detectors, registers, seams, encoder
and trigger
Overlap correlators (3)                7,500, 12, 48             8,481; 7,977; 9; 33
Run FIFOs, record FIFO, crossings      in the rows above         1,642; 823; 27; 0
Blob labelers (4)                      12,000, 40, 16            17,053; 10,936; 64; 0
Blob merger and label registers        5,000, 12, 4              4,768; 1,309; 10; 0
Host interface                         4,000, 10, 0              5,361; 5,492; 5; 0
Board registers (UARTs, flash, I2C)    not listed                734; 390; 0; 0
Stitcher and history writer            2,500, 8, 0               3,933; 4,237; 4; 0
SDRAM controller, thumbnail cutter     4,500, 12, 0              2,123; 1,551; 5; 0
Clocks, reset trees and top level      not listed                335; 98; 0; 0
Total                                  53,100, 154, 92           62,127; 49,449; 188; 49
=====================================  ========================  ==============================

The design fills 74% of the LUT sites, 59% of the flip-flops, 90% of the EBR
and 31% of the multipliers, and uses 164 of the 259 I/O. From commit 829a4ea
(59,469 sites, 52,930 flip-flops, 196 EBR) the labelers' two-line
accumulator bound took 8 EBR for about 1,400 sites, the correlators' window
sums moved from 4,608 flip-flops into LUT RAM for about 1,200 sites, and the
memory domain's pipelining and the reset trees added flip-flops. The labelers
are 1.4 times and the link receivers 1.6 times their estimates. Nothing was
padded or cut to match an estimate.

Board slow interfaces
~~~~~~~~~~~~~~~~~~~~~

The setup UARTs, the flash master and the I2C master were measured on their
own when they were added. Their figures come from Yosys 0.69 with ``synth_ecp5
-nowidelut`` and each module as the top (``read_slang --top``), on the RTL of
commit de47635. The row of the register block was measured with the three
engines as empty black boxes. LUT counts are LUT4 plus two for each CCU2C.

==========================================  =====  ======  ===  ========
Block                                       LUT4   CCU2C   LUT  DPR16X4
==========================================  =====  ======  ===  ========
Setup UART, one head (two 16-byte FIFOs)    67     12      91   4
Setup UARTs, four heads                     268    48      364  16
Flash SPI master                            29     4       37   0
I2C master                                  65     11      87   0
Register decode, read multiplexer, tick     138    4       146  0
``board_registers`` as a whole              510    67      644  16
==========================================  =====  ======  ===  ========

The block has 391 flip-flops, of which 65 belong to each head's UART. A
FIFO holds its bytes in two DPR16X4 cells and spends 13 LUT4 and 6 CCU2C on
its pointers and flags. The whole design grows by 576 LUT4, 59 CCU2C, 16
DPR16X4 and 393 flip-flops (``make synth`` at commit 6d35dd1 against
182edbb), which is 0.8% of the device's LUTs. After packing
(``make pack``), TRELLIS_COMB goes from 67,057 to 67,933 of 83,640 (81.2%)
and TRELLIS_FF from 54,487 to 54,880, and the I/O count falls from 166 to 164
with the debug UART gone.

Accumulator bound
~~~~~~~~~~~~~~~~~

The labeler change of the labeler design page, section Accumulators for
fragments of two lines, was measured by whole-design synthesis and pack on
each side (``make synth pack`` at d028ae6, whose RTL commit c250655 keeps, and
at 441fd80). The unit rows count the cells of the Yosys netlists by unit with
``python3 scripts/netlist_stats.py``, at the pack's site weights. The netlist
before the change was made by ``scripts/synth.sh`` with the three labeler
files of c250655 (``blob_labeler.sv``, ``run_matcher.sv`` and
``label_pkg.sv``) in place of the new ones.

========================================  ==================  ==================  ======
Figure                                    Before              After               Change
========================================  ==================  ==================  ======
DP16KD, pack                              196                 188                 -8
TRELLIS_COMB, pack                        59,586              60,973              +1,387
TRELLIS_FF, pack                          52,391              53,363              +972
Blob labelers (4): sites, FF, EBR         15,365; 9,860; 72   16,701; 10,832; 64
Merger and label registers: sites, FF,    4,770; 1,306; 10    4,842; 1,306; 10
EBR
========================================  ==================  ==================  ======

The block count is the one that the design page derived, 90% of the 208. The
labelers grew by about 330 logic sites and 240 flip-flops each, against about
200 sites estimated. The token carries the touched run's 24 column bits
through the matcher's two token words, I, the three Q words and R, and the
operation word carries them on to M, which with the run sums write register
and the slot of the read makes up the flip-flops. The logic is mostly the
word of a root of one line in M (two 14-bit column adders, the area adder and
a 139-bit multiplexer in front of ``c_data``) and the decisions that tell
roots of one line apart. The merger's 72 sites of difference come from a
netlist whose merger RTL did not change.

EBR by memory
~~~~~~~~~~~~~

Yosys maps a memory of W bits by D words to DP16KD in the narrowest shape
that holds D: 512 x 36, 1,024 x 18, 2,048 x 9, 4,096 x 4 or 8,192 x 2. A
memory of 512 words or fewer thus costs W / 36 blocks rounded up, and one of
1,024 words W / 18.

=============================  ===========  ===============  ======  =====
Memory                         Per          Words x bits     Blocks  Total
=============================  ===========  ===============  ======  =====
Link FIFO                      head         512 x 29         1       4
Flat-field coefficients        head, lane   2,048 x 30       4       32
Background                     head, lane   2,048 x 16       2       16
Run staging                    head         512 x 102        3       12
Run FIFO                       head         1,024 x 78       5       20
Labeler run buffer             head         1,024 x 35       2       8
Labeler run sums               head         1,024 x 49       3       12
Label table                    head         2,048 x 14       2       8
Accumulators                   head         512 x 139        4       16
Root list                      head         1,024 x 11       1       4
Free labels                    head         2,048 x 11       2       8
Free accumulators              head         512 x 9          1       4
Absorbed queue                 head         1,024 x 14       1       4
Merger label map               merger       8,192 x 6        3       3
Merger blob sums               merger       256 x 150        5       5
Merger blob first lines        merger       256 x 12         1       1
Merger free blobs              merger       256 x 8          1       1
Merger edge runs               merger       512 x 35         1       1
Merger deferred events         merger       512 x 23         1       1
Record FIFO                    design       512 x 229        7       7
Datagram buffer                design       1,024 x 32       2       2
Control response buffer        design       1,024 x 8        1       1
Control request buffer         design       2,048 x 8        1       1
Total                                                                171
=============================  ===========  ===============  ======  =====

The table lists the memories of the main path. The correlators (9), the
memory domain (7) and the host's thumbnail staging ring (1) come on top of
it, and the merger measures 10 blocks against the 12 listed. With an
accumulator for every root (1,024 x 140 accumulators, a 512 x 11 cut list, a
1,024 x 10 free list and no run sums) the labelers took 72 blocks and the
pack of commit 829a4ea counted 196 DP16KD. The bound of the labeler design
page, section Accumulators for fragments of two lines, takes the labelers to
64 and the design to 188 of 208 (``make synth pack`` at commit
441fd80).

The labelers still take 64 EBR against an estimate of 40. The accumulator
word alone is 139 bits (area, bounding columns, first line, two 36-bit sums
and flags), so 512 accumulators need 4 blocks per head, and the run sums that
fragments of one line need cost 3 more. The free lists and the absorbed queue
add 4, and the run buffer and label table 4. The merger (13) and the pixel
path (60 against 56, the run staging being the difference) are close to
their estimates. The run FIFOs (20) were not in any estimate row. Moving
other memories to LUT RAM does not pay at this size. A 512 x 9 free list, for
example, needs 72 TRELLIS_DPR16X4 and a 32-way read multiplexer, about 500
logic sites a head for one block.

Second moments
--------------

The specification, section Second moments, settles the form of the later
release's five sums: exact integers, x counted in stitched columns, and v
counted back from the record's close or last line by a fold that each
fragment and blob takes once a line. The fold needs only adders, and because
every sum of one line shares the same reference, unions in the labeler and
the merger are plain additions. The record carries 228 bits more and grows to
64 bytes, so a datagram carries 22 records and the sustained rate falls to
about 60 records a line.

A labeler can keep x counted from its head's column base (12 bits, as in the
run buffer) and let the merger add the base on the way in, which keeps the
fragment sums narrower. An interior fragment spans at most 3,984 columns
below column 4,096 of its base and 4,096 lines.

====================  ====================  ======  ========
Sum                   Largest, fragment     Bits    Record
====================  ====================  ======  ========
Σu (x less the base)  3.43e10               35      39
Σu²                   9.38e13               47      53
Σv                    3.34e10               35      37
Σv²                   9.13e13               47      49
Σuv                   7.03e13               46      50
Total                                       210     228
====================  ====================  ======  ========

With the labeler change of the labeler design page, only roots that span two
lines hold an accumulator. A one-line fragment's five sums are closed forms
of its run (its v is 1, or 0 for a seam fragment after its flush), so they
need no storage. Every run's Σu and Σu² still need products:

.. code-block:: text

   n = b - a + 1,  c = a + b
   Σu  = n c / 2
   Σu² = n (3 c² + n² - 1) / 12

Merger line with the moments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger folds every blob that stays open in its end-of-line scan of line
n - 1, as the specification, section Second moments, states. The scan already
takes one blob number a clock after the line's closes, and it cuts the blobs
that reach 4,096 lines, so the fold needs no pass of its own. A cut blob goes
on with zero sums, which need no fold. For every other open root the scan
reads the blob's sums word and writes it back folded, and the blob sums block
RAM has a read port and a write port for that, so the scan still takes one
number a clock. Its pipeline grows by the read, the fold adders and the
write, about three clocks. The merger takes no event of line n while it scans
line n - 1, so the fold never meets a FLUSH of line n.

The wider sums add no clocks either. A blob's sums stay one block RAM word
(377 bits in 11 blocks) and a record one record FIFO entry (456 bits in 13
blocks), so the merger still adds one event and writes one record a clock.
The worst merger line is the closes case of the label unit testbench, whose
line ends come 2,405 clocks apart (``bash tests/units/label/run.sh`` at
commit 441fd80).

===========================================  =============  ===============
Merger work, ``worst_line_closes``           Now, measured  With the moments
===========================================  =============  ===============
RECORD events, one a clock                   2,048          2,048
Scan of the 256 node and blob numbers        258            about 261
Contacts, unions, closes, changes of head    99             99
and the line-end entry (the rest)
Line ends apart                              2,405          about 2,408
Line                                         2,500          2,500
===========================================  =============  ===============

The merger thus keeps 92 clocks of the line (4%) with the moments. A fold
done as a pass of its own over the 256 blob numbers at the start of line n
would add about 256 clocks and take the case to about 2,660, over the line,
and the merger would fall further behind the labelers on every such line.

Allowance
~~~~~~~~~

The requirements allow the labelers and the merger a tenth more than the
first release. Both shares are taken from one netlist, that of the first
release with the labeler change (``make synth`` at commit 441fd80,
counted by unit with ``python3 scripts/netlist_stats.py
build/synth/frame_grabber.json``). There the four labelers hold 64 EBR and
16,701 logic sites, and the merger with the label registers 10 EBR and 4,842
sites, so the tenth is 7 EBR and about 2,150 sites. They hold no multiplier,
so the tenth of that is none. The requirements' own estimate (16 and 4) would
give 2.

=====================================  ==================================  =====  ======
Change                                 Derivation                          EBR    Sites
=====================================  ==================================  =====  ======
Labeler accumulators, four             512 x (139 + 210) bits: 10 blocks   24
                                       instead of 4
Merger blob sums                       256 x (150 + 228) bits: 11 blocks   6
                                       instead of 5
Labeler run terms, four                c², n² and a 12 x 27-bit product,          1,800
                                       two 13 x 13 LUT multipliers at
                                       about 180 sites each and their
                                       sequencing, a run every two clocks
Labeler sums, four                     five adders of 210 bits and their          2,520
                                       base and addend multiplexers, 630
                                       a labeler
Labeler folds, four                    Σv + A, Σv² + 2Σv + A, Σuv + Σu,           720
                                       180 a labeler
Merger sums and fold                   five adders of 228 bits with their         650
                                       multiplexers, and the fold of
                                       every open blob
Merger column base                     B A, 2 B Σu, B² A and B Σv for the         400
                                       four bases B, on FLUSH and RECORD
Total, labelers and merger                                                 30     6,090
Allowed                                                                    7      2,150
Record FIFO, outside the tenth         512 x (229 + 228) bits: 13 blocks   6
                                       instead of 7
=====================================  ==================================  =====  ======

The logic figures are estimates that count about one site a bit for an adder
and one for a two-way multiplexer. No moments RTL exists.

The form breaks both limits, and EBR first. The labelers and the merger
would grow by 30 EBR against 7, more than four times the tenth, and the device would
hold 224 EBR against 208 (the 188 of the first release, 30 and the
record FIFO's 6), so the design would not even place. Their logic would grow
by about 6,100 sites against 2,150, 2.8 times the tenth, which the device
could still hold (about 67,100 sites, 80%). The adders and
multiplexers of the five sums alone (about 4,300 sites) exceed the tenth,
before any product is formed. Forming the run terms in MULT18X18D (two a
labeler) would save about 1,800 sites and still leave 4,300, with 8
multipliers against none.

A rounded form does not change this. Kept as block floating point, about 40
bits a root would hold the sums, which would fit the EBR share (one block a
labeler and one for the merger). But the exact run terms must still be formed
before they are rounded, with the same products and adders, and alignment
shifters come on top, so the logic limit would still be broken. Rounding at
each store also makes the sums depend on the order of the unions, which the
specification leaves free, so the model could not be bit exact without
copying the RTL's order. Counting x from the fragment's first run instead of
the frame would keep rounded sums accurate, but every union of two fragments
would then need the products d Σx' and d² A for the offset d between their
origins, one a clock in the labeler's combine stage.

The moments therefore cannot be added to this design within the tenth. The
release that adds them needs an allowance for the labelers and the merger of
about four times the tenth in EBR, which is 16 blocks more than the device
has, and about three times the tenth in logic (twice with the run terms in
MULT18X18D). A saving in logic alone cannot make them fit, and neither can a
saving in EBR alone.
