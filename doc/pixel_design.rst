Pixel domain design
===================

The pixel domain runs at 100 MHz and carries two pixels of every head per
clock. One line aligner reads the four link FIFOs and starts each line on all
heads in the same clock. Each head then has its own flat field and defect
detector, and the detector's run encoder writes the head's run FIFO. A seam
control block holds the applied offsets and seam gains, the encoder and trigger
unit makes the line triggers, and one register block serves every pixel domain
register. The wrapper is ``pixel_domain`` in ``rtl/pixel``. The overlap
correlators and the stitcher are built outside it and connect to its ports.

Data path
---------

The aligner keeps a two-word queue in front of each link FIFO, so that its
lockstep decision never drives the FIFO's read address directly. Headers are
decoded at the queue front. A header whose tag extends to a line at or before
the newest started line is late and is popped with the words behind it. A
newer header waits at the front, and the oldest waiting line is started as
soon as every locked head has a header waiting or ``LINE_DEADLINE`` clocks
have passed since the first one. Heads without a header for that line get a
one-word blank line in the start clock. The earliest head's link FIFO fills
at 0.8 words per clock while the aligner waits, and 512 words last 640
clocks, so keep ``LINE_DEADLINE`` below about 600.

Within a line, a word leaves the aligner only in a clock where every
delivering head has one, so the four streams stay in step and a correlator
sees both sides of its overlap in the same clock. A loss marker, a header in
the middle of a line, or 16 clocks without data from a head that has lost lock
ends that head's part of the line. Its remaining words are sent as zeros and
its last word carries ``blank``. A head's first non-blank line after a reset,
a ``DETECT_CONTROL`` reload or a blank line of that head carries ``first``.
After every line the aligner rests for 8 clocks before it starts the next one,
and the detector and the per-line latching below rely on that gap.

The flat field reads the even and odd coefficient banks with the word index,
subtracts the offset, and applies the pixel gain and the seam gain on
MULT18X18D multipliers with registered operands and products. The seam gain is
taken when the line's first word reaches the seam gain multiplier, so a line
that is still in the pipeline keeps its own gain. The corrected stream is the
``history`` output, and the detector and the correlators use the same stream.

The detector reads the background of both pixels with the word index, moves
the thresholds onto the pixel value while the RAM answers, classifies, and
writes the updated background back to the same address four clocks later.
Every column is touched once per line, so the read and the write of one
address never meet. A line that turns blank at its end has already changed
part of the background, but the aligner marks the head's next non-blank line
``first``, which loads the background again.

Latencies
---------

=======================================  =========  ===================================================
Path                                     Clocks     Note
=======================================  =========  ===================================================
Link FIFO pop to aligner output          2          In steady state, one word per clock at most
Header at queue front to first word out  6          Plus the wait for the other heads or the deadline
Aligner output to ``history``            8          Fixed, blank words pass through with zero pixels
``history`` to run encoder               4          Background read, thresholds, classify, run joins
Last word at run encoder to line commit  3          Flush of the open run, then commit or roll-back
Commit to first run FIFO write           6          Then one entry per clock, the line end last
Register request to response             3          Every request, status done or no register
=======================================  =========  ===================================================

The runs of a line reach the run FIFO only after the line has ended, because
the detector must be able to withdraw them if the line turns blank. The
labeler thus sees a line's runs about 20 clocks after its last word. Runs that
were bunched at the end of one line and the start of the next enter the run
FIFO one line apart, so its peak stays near one line of runs.

Run encoder
-----------

The encoder keeps one open run and follows it through the even pixel and then
the odd pixel of each clock. A run can start or end at either pixel of a pair.
Two runs can close in one clock only when the even pixel ends the open run and
itself forms a run of one pixel that the odd pixel ends. The second run is then
always the single even pixel, with the opposite polarity and the column after
the first run's end. The encoder writes both runs as one staging entry with a
double flag, and the drain expands it into two run FIFO entries on two clocks.
The run still open after the last word is flushed in the clock after it, which
is needed at the right edge of head 3, where the owned span reaches pixel 4095.
The classifier stage already works out whether each pixel continues the run
of the pixel before it, so the encoder only selects and adds.

At most 512 runs of a line are kept. Further runs are dropped and the line is
marked overflow, and a double entry is cut to a single one when only one run
fits.

Staging and drain
-----------------

Runs go into a 512-entry staging RAM of 102-bit entries. At the line end the
encoder either commits the line, which puts the line end and the line's entry
count into a four-entry queue, or rolls the write pointer back when the line
came out blank. The drain reads committed entries through a registered RAM
output into a four-entry buffer, one entry per clock, and writes the run FIFO
from a registered output word. If the run FIFO is full, a run is dropped and its line
is marked overflow. A line end waits for room instead, so the labeler never
loses line framing. If the staging RAM or the line end queue is full, the
encoder drops runs (or the whole line) rather than stall the pixel stream.

Line-start latching
-------------------

The seam control updates one clock after the aligner sends the first words of
a line. Each applied offset then moves one column towards ``OFFSET_TARGET``,
any pending gain step from a correlator is applied (limited to 8,192 to
32,767), and the seam gains for the line are taken. Two clocks later the head
starts, seam positions and owned spans follow from the new offsets. Every
stage that needs a per-line value takes it when the line's first word passes
that stage, which is at least three clocks after the update, and the 8-clock
rest between lines keeps the previous line's last words clear of it. The
thresholds and background rates are taken the same way at the detector input,
so register writes during a line are used from the next line on.

The applied offsets and their targets have no reset. They start from 0 at
configuration and hold their values while ``reset`` is high, and the step of
a line start that meets the reset is dropped. A pixel domain reset thus
leaves the stitched geometry as it was, and the first line after it slews on
from the offsets in use. The seam gains, pending gain steps and compare flags
are reset as usual.

RAM and multipliers
-------------------

====================  =========  ==========  ============================================
Store                 Per head   EBR total   Mode
====================  =========  ==========  ============================================
Coefficients          2 x 4      32          2,048 x 30 bits per bank, unity at start
Background            2 x 2      16          2,048 x 16 bits per bank
Run staging           3          12          512 x 102 bits
Total                 15         60
====================  =========  ==========  ============================================

The flat field uses four MULT18X18D per head (16 in all). The detector's
shifts and compares need no multiplier.

Encoder and trigger
-------------------

The encoder pins and ``trigger_in`` pass through a two-flop synchroniser and a
filter that lets a level through once it has held for ``FILTER_LENGTH``
clocks. The quadrature decoder counts every edge of A and B. A trigger that
would start while a trigger frame is still being sent (190 clocks) is
suppressed and counted like one inside ``TRIGGER_MIN_PERIOD``. The index
input is synchronised but has no register.

Ports
-----

All per-head and per-seam signals are unpacked arrays indexed by head or seam,
or packed vectors with one bit per head or seam.

==========================  ===  ====================  ====================================================
Port                        Dir  Width                 Function
==========================  ===  ====================  ====================================================
clock, reset                in   1                     Pixel clock, synchronous reset
link_data[h]                in   29                    Link FIFO word, bit 28 marks a loss marker
link_valid                  in   4                     Link FIFO word present
link_read                   out  4                     Pops the word when link_valid is set
link_locked_async           in   4                     Lock flags from the link domains, unsynchronised
run_write                   out  4                     Run FIFO write, never asserted while run_full
run_data[h]                 out  78                    Run FIFO entry
run_full                    in   4                     Run FIFO full
history[h]                  out  pixel_word_t          Corrected stream, same format as the pixel stream
history_x_start[h]          out  14                    X_c of the line, from its first history word
history_seam_left[h]        out  14                    First owned stitched column of the line
history_seam_right[h]       out  14                    First column owned by the next head (W for head 3)
offset_applied[c]           out  6 signed              Applied offset, updated at line start
seam_gain[h]                out  18                    Seam gain of the line, updated at line start
seam_mode[c]                out  2                     SEAM_CONTROL
window_lines[c]             out  13                    WINDOW_LINES
min_energy[c]               out  32                    MIN_ENERGY
margin_shift[c]             out  5                     MARGIN_SHIFT
gain_tolerance_shift[c]     out  5                     GAIN_TOLERANCE_SHIFT
reference_head              out  2                     REFERENCE_HEAD
target_write                in   3                     Correlator writes OFFSET_TARGET of seam c
target_value[c]             in   6 signed              Value written, limited to -16 to +16
gain_step_up                in   4                     Correlator asks for a step up of head h
gain_step_down              in   4                     Correlator asks for a step down of head h
last_peak[c]                in   9                     LAST_PEAK value
window_accepted             in   3                     Pulse per accepted window, counted
window_held                 in   3                     Pulse per held window, counted
line_now                    out  32                    Newest started line
line_start                  out  1                     Pulse with the first words of a line
encoder_a, encoder_b        in   1                     Quadrature pins, unsynchronised
encoder_z, trigger_in       in   1                     Index and external trigger pins, unsynchronised
trigger_serial              out  4                     Trigger frame, the same on every head
strobe                      out  2                     Lamp strobes
request                     in   register_request_t    Register request
response                    out  register_response_t   Register response
==========================  ===  ====================  ====================================================

A gain step request is held until the next line start and then applied to the
head's ``SEAM_GAIN`` with the ``GAIN_STEP`` of the seam on the far side of the
reference head. Requests for the reference head are ignored. A host write to
``SEAM_GAIN`` clears a pending step, and a host write to ``OFFSET_TARGET`` wins
over a correlator write in the same clock.

Register details
----------------

The register map leaves some widths open. This block uses the widths below,
and a read returns zero in every other bit. Writes to read-only registers
complete with status done and have no effect.

=========================  =====  ==========================================================
Register                   Bits   Note
=========================  =====  ==========================================================
SEAM_GAIN                  18     Steps limited to 8,192 to 32,767, host writes stored as given
WINDOW_LINES               13     Writes outside 16 to 4,096 are limited to that range
MIN_ENERGY                 32
MARGIN_SHIFT               5
GAIN_STEP                  18
GAIN_TOLERANCE_SHIFT       5
OFFSET_TARGET              6      Limited to -16 to +16, read back as the 6-bit field
LINE_DEADLINE              16
TRIGGER_DIVIDER            16
TRIGGER_MIN_PERIOD         24
INTERNAL_PERIOD            24
FILTER_LENGTH              16     0 and 1 both pass a level after one clock
STROBE_WIDTH               16
=========================  =====  ==========================================================

``MISSED_LINES`` counts every blank line a head is given, both substituted
lines and lines cut short by a loss. ``HEAD_STATUS`` holds the status byte of
the last header read from the head, late ones included. ``OVERFLOW_LINES``
counts line ends that carry the overflow mark.
