Link receiver and top level
===========================

Each head has one link receiver (``link_receiver``), which holds five lane
receivers (four data lanes and the clock lane), a trainer, the word register
and the head's link FIFO. The two receivers of a side run in that side's link
clock and share its edge clock, its CLKDIVF and its register block
(``link_registers``). This page describes how a receiver finds and keeps its
alignment, and how the top level makes the clocks and resets and joins the
domains.

Lane path
---------

Every lane, the clock lane included, passes through its own DELAYF and
IDDR71B. The DELAYF is loaded to tap 0 by LOADN and stepped one tap per MOVE
pulse, up with DIRECTION low and down with DIRECTION high. The trainer drives
one DIRECTION for all five lanes and moves down only in the last step before
lock. The IDDR71B is reset only by the side's start-up sequence and its
ALIGNWD is tied low. Its seven outputs are registered in the link clock and
put in wire order, first bit in bit 6.

The lane keeps its last two slices as a 14-bit window, newest bit in bit 0.
The slip s (0 to 6) selects window bits s+6 to s, so a larger slip picks
older bits. The selected slice is registered, and a second register holds it
for one more link clock. The lane's word delay chooses between the two, which
gives bit positions 0 to 13 behind the newest bit. The receiver concatenates
lanes 3 to 0 into the 28-bit word.

The parameter ``FIRST_Q`` names the IDDR71B output that carries the first
bit of a slice. It is 0 to match the simulation model. If the silicon orders
the outputs differently, you set it in the top level, because the window is
only correct when the slices are in wire order.

Training
--------

Training runs per head without any register access. It starts after the link
domain reset and again after every loss.

#. Clock lane search. The trainer compares all seven slips of the clock lane
   window with ``1100011`` in every link clock. The search passes when one
   slip matches in 16 consecutive clocks. If no slip does so within 64
   clocks, the clock lane DELAYF is moved up by 32 taps (back to 0 after tap
   96) and the search starts again, so a clock lane sampled on a bit edge
   cannot stall the search.
#. Delay sweep. All five DELAYFs are loaded to tap 0 and stepped together in
   steps of 4 taps over 32 points (taps 0 to 124). At each point the trainer
   takes a window of 36 words, ignores the first 4, and keeps the slips that
   match in all of the other 32. It also counts the samples in which some
   data lane matches its training slice at any slip. The window is judged
   when all 32 samples match in this way, or when it and the window before
   it at the same point both match in at least 16. Any other window is taken
   again, and a point that has not been judged after 3,072 clocks fails. The
   lane slices differ from every rotation of themselves, so at most one slip
   can pass. For each lane the trainer keeps the longest run of consecutive
   passing points with the same slip.
#. Margin. A lane whose longest run has fewer than 6 points sends the head
   back to step 1. Otherwise every DELAYF is loaded to 0 and moved to 10
   taps below the middle of its run, 4 × start + 2 × (length − 6). After 4
   settling words the head must read 64 consecutive training words there,
   and again after every DELAYF has moved up 20 taps. The clock lane is
   placed by its own run in the same way, and its slip becomes the clock
   lane slip.
#. Lock. Every DELAYF moves down 10 taps to the middle of its run,
   4 × start + 2 × (length − 1). After 4 settling words the head locks on the
   64th consecutive training word.

In steps 3 and 4 a training word is a word equal to the training word while
the clock lane reads ``1100011``. A line word (valid set, no word error) only
restarts the count, so a line in progress does not abort training. Any other
word, or 4,095 clocks without the 64th training word, sends the head back to
step 1.

The trainer counts taps itself, so the DELAYF flag output is not used.

Word boundary
~~~~~~~~~~~~~

The clock lane marks the word boundary, but its pattern repeats every word,
and so does the training word. A data lane that is matched only by its slip
could therefore lock one whole word away from the others. To avoid that, the
data lane position is taken within 3 bits either side of the clock lane
position:

* The clock lane reference position R is the clock slip c when c is 3 or
  more, and c + 7 otherwise, so R lies from 3 to 9 bits back.
* A data lane whose slip is r sits at the position p from R − 3 to R + 3
  with p = r modulo 7. Its slip is r, and it takes the word delay when p is
  7 or more.

A lane that is up to 3 bits early or late against the clock lane, including
the delay that its own DELAYF adds, is thereby placed in the same word as
the clock boundary. The trainer holds the result as a 64-entry table indexed
by c and r.

Line words during training
~~~~~~~~~~~~~~~~~~~~~~~~~~

A head that returns in the middle of a web sends its lines at once. At
30,000 lines per second only 618 of the 2,667 words of a line time are
training words, and the sweep takes 1,464 clocks, so it always meets a line.
A point judged on line words fails, which cuts a lane's run short at the
start or end of a line. If the middle of such a cut run is taken, the lane
can sample close to a bit edge while its words still read correctly.

A random line word matches a given lane's training slice at one of its slips
in about 5% of words, so about 20% of line words match on some data lane. A
window inside a line therefore matches in far fewer than 16 of its 32
samples and is taken again, and the point waits for the next line gap. A
window that holds the start or the end of a line is taken again once.

Pixels can also copy the training word on lanes 0 to 2 (pixels ``0xC96`` and
``0x5A3`` do exactly that). Windows inside such a line are then judged and
can cut lane 3's run short. Steps 3 and 4 cover this case, because they
count only whole training words, and no line word is one, since valid is set
in every line word and clear in the training word. A lane with a run of at least
6 points has its two check taps inside that run. The lock then keeps the
specified margin of 10 taps but need not sit in the middle of the eye.

Timing
~~~~~~

The figures are in link clocks (12.5 ns) for clean training words.

==============================  ========================  ==================
Step                            Time                      Total
==============================  ========================  ==================
Clock lane search               16 matches, 64 at most    about 20
Delay sweep                     1 + 37 + 31 × 46          1,464
First check tap                 2 + 2 per tap + 1, ≤ 104  at most 211
Check at 10 taps below          4 + 4 + 64                72
Check at 10 taps above          41 + 72                   113
Lock at the middle              21 + 72                   93
First attempt                                             at most 1,973
==============================  ========================  ==================

The link testbench at 8c24301 (``bash tests/units/link/run.sh``) gave these
lock times with the primitive models. The first training and the retraining
rows come from 56 to 76 runs with a random phase and lane-to-clock skews of
up to 4.2 ns (2.4 bits). The returning head stops until it is lost and comes
back in the middle of a line at 30,000 lines per second.

========================================  ====================  ===============
Case                                      Lock, link clocks     Least margin
========================================  ====================  ===============
First training from reset release         1,881 to 1,989        753 ps
Retraining after a loss, training words   1,752 to 1,955        754 ps
Returning head, random pixels (16 runs)   8,671 to 9,514        602 ps
Returning head, pixels copying training   3,943 to 4,293        264 ps
words (4 runs)
========================================  ====================  ===============

The margin is the distance from the edge clock's sampling instant to the
nearest bit edge of a data lane, and a perfectly centred lane has 893 ps.
With random pixels a returning head locks within 3.6 line times, against
the specification's limit of 8.

If training words return while an attempt is already under way, that attempt
can fail once. The head then locks within two attempts and three search
steps, about 4,400 clocks, against the specification's limit of 5,000. An
attempt that ends on the 4,095-clock lock limit takes longer. That needs an
alignment that reads the training word as a clean line word, which a sweep
over training words does not choose.

On silicon a sweep point on a bit edge reads some training words wrongly on
the lanes that sit on that edge. If all four data lanes sit on an edge
together and fewer than half the words of a window match on any of them, the
point waits 3,072 clocks and then fails. The testbench has no jitter and
does not show how often that happens, so the lock time with clean training
words on silicon can exceed the figures above.

Resources
~~~~~~~~~

The table gives one ``link_receiver`` synthesised on its own by Yosys
(``read_slang --top link_receiver`` on the package, the ECP5 declarations,
the FIFO and the link files, then ``synth_ecp5 -nowidelut -top
link_receiver``). The margin checks and the line test of the sweep cost 14
LUT4, 3 CCU2C and 9 flip-flops a head.

============  ==========================  ==========================
Cell          182edbb, before the checks  8c24301
============  ==========================  ==========================
LUT4          977                         991
CCU2C         165                         168
TRELLIS_FF    825                         834
DP16KD        1                           1
============  ==========================  ==========================

Lock, loss and retraining
-------------------------

A locked head checks every word. A word error is a parity error (the XOR of
all 28 bits is 1), valid and training set together, or header set without
valid. The head is lost when the clock lane fails its pattern in 4
consecutive clocks, or when the 16th of 16 word errors falls within 256
words of the first. The trainer keeps the gaps between the last 16 errors,
each saturated at 256 words, so the window is exact without a 256-word
history. A lost head returns to step 1 at once.

Every word of a locked head is written into the link FIFO except idle words
(training set, valid clear). Words with errors are written unchanged, so a
line keeps its length. When lock is lost, or a word is dropped because the
FIFO is full or the pixel domain is in reset, the receiver writes a loss
marker ahead of the next word: bit 28 set and the word bits zero. The line
aligner closes a broken line on the marker.

=====  =========  =========================================
Bits   Field      Meaning
=====  =========  =========================================
28     marker     Words were lost before this entry
27:0   word       Link word as received, zero in a marker
=====  =========  =========================================

Link registers
--------------

The head registers are listed in the interface page. The receiver fills the
link fields as follows.

===============  ======  =============================================================
Register         Bits    Content
===============  ======  =============================================================
LINK_STATUS      0       Locked
                 1       Training, set from the first clock after the link domain reset
                 2       Lost: the head was locked and has not locked again since
                 10:8    Clock lane slip at the last centering
                 31:16   Word errors while locked since the link domain reset,
                         the one that loses the lock included, saturating at
                         65,535
LINK_RETRAINS    31:0    Locks declared since the link domain reset, the first included
LANE_DELAY       6:0     Lane 0 DELAYF tap, lanes 1 to 3 at bits 8, 16 and 24
===============  ======  =============================================================

Every register answers one link clock after the request. A write completes
with status 0 and has no effect. Any other address answers with status 2.

Top level
---------

``frame_grabber_top`` has every port of the pin plan. The complement ports
of the head pairs (``head_*_n``) exist only for simulation. IO_TYPE=LVDS
makes the pad drive and receive the complement pin, and synthesis deletes
these ports. The output complements are driven as the inverse of the true
side outside synthesis, and the input complements are not read.

Clocks
~~~~~~

``clock_reset`` holds the four PLLs with the settings of
``rtl/clocks/pll_settings.svh``, each with CLKOP as its feedback. On each
side, CLKOP (280 MHz) goes through ECLKSYNCB to the IDDR71Bs and to a CLKDIVF
with DIV "3.5", which makes the 80 MHz link clock. CLKOS (40 MHz) clocks the
start-up sequence and the ODDRX1F that forwards the reference to each head
of the side. PLL UL makes the pixel and label clocks, and PLL UR the memory
clock and, on CLKOS, the clock of both SDRAM pins through ODDRX1F. The
frequencies are in the clock plan.

Read_slang does not see the parameters of the cells that Yosys loads as a
library. ``rtl/common/ecp5_blackboxes.sv`` declares the parameters of
EHXPLLL, CLKDIVF and DELAYF for synthesis only, and lint and simulation use
the models in ``sim/ecp5``. Tools other than read_slang need
``-Irtl/clocks`` to find the PLL settings.

Resets
~~~~~~

Each side starts its gearing once its PLL locks. The sequence runs in the
side's 40 MHz clock and is the only logic that drives ECLKSYNCB STOP and the
reset of CLKDIVF and the IDDR71Bs.

===============  =============================================================
40 MHz cycles    State
===============  =============================================================
0 to 15          Edge clock stopped, CLKDIVF and IDDR71B in reset
16 to 31         Edge clock stopped, reset released
32 to 62         Edge clock running
63               Ready, the link domain reset may be released
===============  =============================================================

The divider and the gearboxes of the side leave reset while the edge clock is
stopped, so they start on the same edge. No register bit and no head reruns
the sequence.

Every domain reset goes through ``reset_sync`` in its own clock. It is
asserted at once and released two clocks after its last source clears.

=============  ============================================================
Domain         Reset sources
=============  ============================================================
link_left      PLL LL unlocked, left start-up not ready, power-on, bit 0
link_right     PLL LR unlocked, right start-up not ready, power-on, bit 1
pixel          PLL UL unlocked, power-on, bit 2
label          PLL UL unlocked, power-on, bit 3
memory         PLL UR unlocked, power-on
phy_rx         Power-on, bit 5
=============  ============================================================

The power-on reset is held for 1,024 memory clocks after configuration by a
counter that starts from its initial value and has no reset. The bits of
``DOMAIN_RESET`` are registered in the memory clock before they reach any
reset. Bit 4 is ignored because the memory domain holds the register.

Crossings
~~~~~~~~~

==========================  =================  ==================================================
Signal                      From, to           Mechanism
==========================  =================  ==================================================
Link words (4)              link, pixel        ``async_fifo`` 512 × 29 in each receiver
Lock (4)                    link, pixel        Raw level, synchronised in the pixel domain
Runs (4)                    pixel, label       ``async_fifo`` 1,024 × 78 in ``crossings``
Records                     label, memory      ``async_fifo`` 512 × 229 in ``crossings``
Line number                 pixel, memory      Registered in Gray code in the pixel clock,
                                               synchronised in the host domain
Domain in reset, PLL lock   each, memory       ``sync_bits`` in ``clock_reset``
Reset event                 memory             Pulse when any domain but memory enters reset
Register requests           memory, each       Bridges in the host domain
Status LEDs                 link, pins         Lock flip-flops drive the pins directly
==========================  =================  ==================================================

The record FIFO holds an entry without its reserved fields and blob number,
which are zero on the label side because the host numbers the records. The
read side fills them with zeros. This keeps the FIFO in 7 EBR instead of 8.

Units not built yet
~~~~~~~~~~~~~~~~~~~

=============================  ==========================================================
Unit                           Tie-off in the top level
=============================  ==========================================================
SDRAM controller               CKE low, CS_n, RAS_n, CAS_n and WE_n high, DQM high, DQ
                               released, both clocks running
Stitcher, thumbnails           Pixel history outputs open, no thumbnail bytes to the host,
                               SDRAM status 0
Overlap correlators            Correlator inputs of the pixel domain held idle
=============================  ==========================================================

Read_slang turns a plain ``'z`` into an undefined value, which synthesis
then drives onto the pin. A released inout is therefore written as a
tristate with an enable (``sdram_dq_enable``, ``i2c_scl_low``,
``i2c_sda_low``).
