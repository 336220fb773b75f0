Overlap correlator design
=========================

Each seam c has one ``overlap_correlator`` in the pixel domain. It takes the
corrected streams of head c (the left head) and head c + 1 (the right head)
and works out, over a window of lines, the cross-web offset and the gain error
of the seam. ``correlators`` holds the three of them. Its ports carry the
names of the ``pixel_domain`` ports they connect to, so you place it next to
``pixel_domain`` and connect it by name.

The A pixels (columns 3,840 to 4,095 of head c) arrive in the last 128 words
of a line. The B pixels (columns 0 to 255 of head c + 1) arrive in the first
128 words. The two never arrive together, so both are buffered and the
correlation of a line is computed after the line has ended, while the next
line arrives.

Buffers
-------

Each correlator has three block RAMs, one DP16KD each.

=============  ============  ==========================================================
RAM            Size          Contents
=============  ============  ==========================================================
A buffer       256 x 24      Two banks of 128 words, two pixels a word, one bank a line
B buffer       256 x 24      The same for head c + 1
Column totals  256 x 24      Sum of A(3,840 + i) over the lines of the window so far
=============  ============  ==========================================================

A line writes the bank that the previous line did not use. The engine reads
the other bank after the line has ended. A line's bank is written again two
lines later, so the work on a line must end within one line time (see
Schedule). A blank head's single word is not stored.

Multiply and accumulate
-----------------------

The engine has 11 lanes. In one pass, lane k works on shift s = s0 + k, and
three passes (s0 = -16, -5 and 6) cover the 33 shifts. A pass streams A and B
out of the buffers at one pixel a clock. The first differences a and b are
formed from neighbouring pixels in the stream, so only raw pixels are stored.

B moves along a chain of two registers per lane, and A along a chain of one
register per lane. Lane k therefore sees tap j 2k clocks after lane 0, and
every register drives one multiplier. Each lane has one MULT18X18D (13 x 13
bits, signed) with its input and output registers in use. Yosys does not pack
inferred registers into the multiplier, and without them the routing into and
out of the unregistered multiplier does not fit 133 MHz. In simulation, a
behavioural multiplier with the same two clocks of latency is used.

A lane adds its 223 products in a 33-bit sum. At the end of a pass, the lane
sums shift down the lanes into the window sums, one a clock.

The window sums C(s) are kept in a ring of 33 entries of 48 bits in LUT RAM
(``window_ring``). A head pointer steps through the 33 addresses, one a clock,
so the ring turns by its pointer and no data moves. In each clock the entry at
the head passes through one adder, which adds the lane sum of that shift or,
on the first line of a window, replaces the old value with it, and is written
back to the same address at the clock edge. The entry is read one clock early,
at the address after the head, into a 48-bit register, so the asynchronous read
and its bank select stay out of the adder path. That address was last written
32 clocks before, so the write at the same edge never meets it, and every entry
reaches the adder 33 clocks after it was written, as in a shifting ring. Work on the ring
waits until the wanted shift reaches the head, which takes at most 32 clocks,
and the peak search reads the same head entry.

A reset restarts the pointer but leaves the sums, so after a reset the entries
stand in another order than a shifting ring would leave them. No result depends
on that order, because a window that began before the reset is never evaluated
and the first line of every window replaces all 33 entries.

The ring was first built from 1,584 flip-flops that shifted every clock. All
but the 48 at its tail took their D from another flip-flop, so none of those
could share a logic cell with a LUT. In LUT RAM the ring takes 36 DPR16X4
cells of 16 words by 4 bits, three banks of 16 entries for each 4-bit slice,
and a three-way read select.

The cost below is that of one correlator, placed out of context.

====================  ==========  ============  ============  ========
Ring                  TRELLIS_FF  TRELLIS_COMB  TRELLIS_RAMW  DPR16X4
====================  ==========  ============  ============  ========
Shifting              4,188       2,787         0             0
LUT RAM               2,658       3,105         36            36
====================  ==========  ============  ============  ========

A DPR16X4 is placed as four TRELLIS_COMB for its RAM and one TRELLIS_RAMW, a
slice of two LUT sites, for its write port. Synthesized alone, the ring takes
36 DPR16X4, 159 LUT4, 33 CCU2C and 66 flip-flops, which is about 440 logic
sites per correlator in place of 1,584 flip-flops. The correlator grows by
only about 390 LUT sites, because the adder, the replace select and the
pointer were there before. The flip-flops that take their D from another
flip-flop fall from 2,591 to 1,055. These figures come from the runs of
commit e86fa0e in "Out-of-context timing of the overlap correlators", section
"LUT RAM ring", which meet 133 MHz after routing on seeds 1, 2 and 3.

SA(s) is not kept for every shift. The column totals hold the sum of each A
column over the window, and at the end of the window SA(s*) is added up from
the 223 columns that belong to s*. SB is one 32-bit sum.

Widths
------

=================  =========  ===========================================================
Sum                Bits       Bound
=================  =========  ===========================================================
Lane sum           33 signed  223 x 4,095 x 4,095 = 3,739,492,575 < 2^32
C(s)               48 signed  4,096 lines x the lane bound < 2^44 (45 bits with sign)
Column total       24         4,096 x 4,095 = 16,773,120 < 2^24
SA(s*), SB         32         223 x 4,096 x 4,095 = 3,739,492,575 < 2^32
=================  =========  ===========================================================

Schedule
--------

A line has 33 x 223 = 7,359 products. The work that follows the last word of a
line takes at most the clocks below.

=====================================  ===========  ======================================
Step                                   Clocks       Note
=====================================  ===========  ======================================
Line bookkeeping                       5
Three passes                           3 x 254      223 taps, 11 to fill the chain, 20 for
                                                    the last lane's delay
Drain, wait for the ring, unload       3 x 52       8, at most 33, 11
Window check                           1
Peak and runner-up                     132          Two ring turns each
SA(s*)                                 225
Scaling and tests                      34
Total                                  1,315        1,245 measured in simulation
=====================================  ===========  ======================================

Line L + 2 writes the bank of line L. It starts at least 2,056 clocks after
the last word of line L, because line L + 1 has 2,048 words and the line
aligner rests 8 clocks after every line. At 30,000 lines per second the line
time is 3,333 clocks. The correlator also divides each line number by
``WINDOW_LINES`` in the first 32 clocks of the line, so lines must start at
least 33 clocks apart.

Eleven lanes are enough: 7,359 products in 2,056 clocks need 4 multipliers,
and 33 shifts split into three equal passes. With 16 lanes a line would still
need three passes, so the extra multipliers would save no time.

Windows
-------

A window ends on line n when (n + 1) mod ``WINDOW_LINES`` is 0, with n the
line number. This is the numbering of the specification, with windows counted
from line 0 after a pixel domain reset. ``WINDOW_LINES`` is read at the start
of each line.

When the last line of a window has been added, the engine turns the ring
twice for the peak and twice for the runner-up. It compares only every other
entry, so that each 48-bit compare has a clock of its own. The ring length is
odd, so two turns visit every entry once. The peak s* is the largest C(s).
Ties go to the smaller ``|s|`` and then to the negative s. The runner-up is the
largest C(s) with ``|s - s*| >= 2``. The window is accepted when all of these
hold:

* C(s*) > 0
* C(s*) >= ``MIN_ENERGY`` x 65,536
* C(s*) - runner-up >= C(s*) >> ``MARGIN_SHIFT``

The two right shifts (``MARGIN_SHIFT`` of C(s*) and ``GAIN_TOLERANCE_SHIFT`` of
SA(s*)) are done one bit a clock.

In an accepted window the gain is compared on the far side of the seam from
``REFERENCE_HEAD``, with tol = SA(s*) >> ``GAIN_TOLERANCE_SHIFT``.

=======================  ============  ===================  ===================
Reference head           Head stepped  Step down when       Step up when
=======================  ============  ===================  ===================
c or to its left         c + 1         SB > SA(s*) + tol    SB < SA(s*) - tol
c + 1 or to its right    c             SA(s*) > SB + tol    SA(s*) < SB - tol
=======================  ============  ===================  ===================

The correlator only asks for the step. The seam control applies ``GAIN_STEP``
of the seam and limits the gain to 8,192 to 32,767.

A pixel domain reset clears the sums and the window count and drops a result
that has not yet been applied. The seam control keeps the applied offsets and
targets through the reset, so the first accepted window after it moves the
offsets on from where they were, not from 0.

Results
-------

The correlator drives the result of an evaluated window in one clock, and
waits for the first word of the next line before it does so. ``SEAM_CONTROL``
is read in that clock, for the target and for the gain step. The seam control
takes a new target at once and a gain step at the next line start, so both
take effect at the start of line L + 2, with L the last line of the window.
The next line must therefore arrive before you can see the result. The
testbenches send one more line after the last window for that reason.

===================  ==========================================================
Output               Value
===================  ==========================================================
``window_accepted``  Pulse for an accepted window
``window_held``      Pulse for a held window
``last_peak``        Bit 8 accepted, bits 7:0 s* (signed). 0 for a blank window
``target_write``     Pulse with ``target_value`` = s*, for an accepted window
                     with ``SEAM_CONTROL`` bit 0 set
``gain_step_up``     Pulse for the stepped head, for an accepted window with
``gain_step_down``   ``SEAM_CONTROL`` bit 1 set and the sums outside tol
===================  ==========================================================

Held windows
------------

A window is held, and leaves the target and the gains alone, when the peak
fails a test (``last_peak`` then shows s* with bit 8 clear), or when the
window was not seen whole. The correlator reports the second kind, with
``last_peak`` 0, once the window's last line has ended, or, when that line
never arrived, when the first line of a later window arrives. It does not wait
for the next line. The window was not seen whole when:

* either head was blank on one of its lines, which includes a line cut short
  by a lost head, whose last word carries the blank mark
* a line number inside it never arrived
* its first line came before the first line that the correlator saw after a
  reset, or before a change of ``WINDOW_LINES``
* its last line never arrived. The window is then closed when the first line
  of a later window arrives.

Ports
-----

=======================  ===  ===================  ===============================================
Port                     Dir  Width                Function
=======================  ===  ===================  ===============================================
clock, reset             in   1                    Pixel clock, synchronous reset
history[h]               in   pixel_word_t         Corrected stream of head h
seam_mode[c]             in   2                    ``SEAM_CONTROL``
window_lines[c]          in   13                   ``WINDOW_LINES``, 16 to 4,096
min_energy[c]            in   32                   ``MIN_ENERGY``
margin_shift[c]          in   5                    ``MARGIN_SHIFT``
gain_tolerance_shift[c]  in   5                    ``GAIN_TOLERANCE_SHIFT``
reference_head           in   2                    ``REFERENCE_HEAD``
target_write             out  3                    Writes ``OFFSET_TARGET`` of seam c
target_value[c]          out  6 signed             Value written
gain_step_up             out  4                    Step request for head h
gain_step_down           out  4                    Step request for head h
last_peak[c]             out  9                    ``LAST_PEAK``
window_accepted          out  3                    Counted in ``WINDOWS_ACCEPTED``
window_held              out  3                    Counted in ``WINDOWS_HELD``
=======================  ===  ===================  ===============================================

Synthesis
---------

The multiplier is instantiated as MULT18X18D when ``SYNTHESIS`` is defined,
which ``read_slang`` does. ``ecp5_blackboxes.sv`` declares it as a black box
with the three register parameters used here, because ``read_slang`` does not
see the parameters of the cells that Yosys loads with
``read_verilog -lib +/ecp5/cells_bb.v``. You must read that library before
``read_slang``, as the synthesis script does. A simulation of the synthesized
netlist uses the registered MULT18X18D model of ``sim/ecp5``.
