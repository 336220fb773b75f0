Pixel and link unit testbenches
===============================

Two unit testbenches check the pixel domain and the head link receiver on
their own, each under Verilator. The pixel testbench drives the link FIFO
read side of ``pixel_domain`` with the reference model's head lines and
compares every run FIFO entry with the model. The link testbench sends a
serialised head through the ECP5 primitive models into one ``link_receiver``
and compares the link FIFO output with the words sent.

Run every unit testbench from the top of the repository with:

.. code-block:: sh

   tests/units/run.sh

The runner calls ``run.sh`` of the label, pixel, link, host, memory, crossing
and ports units in turn, shows their progress and ends with ``N passed, N
failed``. It exits non-zero when any test fails or a unit's runner is
missing. The label, host, memory, board and crossing port testbenches are
described on pages of their own. A check that fails on a known RTL fault is
kept in the memory or crossing testbench as a listed miss (the unit's
``listed_misses.txt``). It is reported on every run and left out of the
tally, and a listed check that passes counts as a failure. You can run one unit alone with ``tests/units/pixel/run.sh``
or ``tests/units/link/run.sh``, and ``--long`` adds longer runs. Build
products go to ``build/units/pixel`` and ``build/units/link``. Both units
build and run in about a minute.

Pixel domain
------------

The testbench holds ``pixel_domain`` and ``correlators``, joined by port
name. It loads the model's coefficients through ``COEF_ADDRESS``,
``COEF_DATA_LOW`` and ``COEF_DATA_HIGH``, writes the model's
``registers.txt`` and starts the internal trigger. It decodes every trigger
frame, checks its tag, parity and stop bit, and then starts the four heads.
Each head writes its header (status byte ``0x30 + h``) and 2,048 pixel words
from ``head<c>.u16`` into its link FIFO at four words every five pixel
clocks, which is the 80 MHz link rate. The heads start up to 40 clocks apart.
A head that the model marks absent in ``present.txt`` sends nothing for that
line and stays locked. After the last line of the web, the last line is sent
once more (the flush line) so that the correlators issue the last window,
and the trigger is then stopped.

The testbench writes the run FIFO entries, the seam state of every line and
the correlator windows in the model's formats, reads the status registers,
and ``compare.py`` checks them.

=======================  ==================================================================
Check                    Pass condition
=======================  ==================================================================
Runs of each head        Every entry of ``runs<c>.txt``, line by line, plus a line end
                         for the flush line
Seam state               Applied offsets and seam gains of every line equal ``seams.txt``
Seam slew                No applied offset moves by more than one column from one line
                         to the next, a pixel domain reset included
Correlator windows       Accepted flag and peak shift of every window, in order, equal
                         ``correlator.txt``, and LAST_PEAK bit 8 equals the accepted pulse
Status registers         MISSED_LINES, OVERFLOW_LINES, WINDOWS_ACCEPTED and WINDOWS_HELD
                         equal ``summary.json``, HEAD_STATUS is the header's status byte,
                         OFFSET_APPLIED and SEAM_GAIN equal the flush line's seam state,
                         TRIGGERS_SENT is the line count plus one
Trigger frames           The four trigger pairs are equal, the tags count from 0, parity is
                         even and the stop bit is low
Lockstep                 Every head's corrected stream starts each line in the same clock
                         with the same line number
Link FIFOs               No head holds more than 512 words, no pop of an empty FIFO
Reset                    No run FIFO write while the reset is asserted
Register port            Every access answers within 64 clocks with status 0 (status 2 for
                         the memory domain addresses of ``registers.txt``)
=======================  ==================================================================

===================  ========================  ==================================================
Test                 Web                       What it shows
===================  ========================  ==================================================
seams_short          ``ci_short``              Defects straddling every seam, one missed line
correlator_hold      ``plain_web_hold_short``  Offsets found on texture with 16-line windows,
                                               then held over plain web
offset_slew          ``offset_target_slew``    OFFSET_TARGET written to 9, -12 and 16, applied
                                               offsets slewing one column per line
head_blank           ``head_blank_reload``     Withheld headers, MISSED_LINES, background reload
                                               on the line after each blank line
head_lost_midline    ``head_lost_midline``     Head 1 stops after 700 words of line 14 with a
                                               loss marker, its lock is low for three lines
run_overflow         ``run_overflow_short``    600 runs on one line, 512 on two lines back to
                                               back, 513 bright runs
reset_midline        ``ci_short``              Pixel domain reset 1,000 clocks into line 20, a
                                               register read in the first clock after the
                                               reset, the web then run again from line 0
reset_offsets        ``pixel_reset_offsets``   Every seam at +16, pixel domain reset 1,000 clocks
                                               into line 24. The applied offsets stay at 16
slow_trigger         ``head_blank_reload``     The default INTERNAL_PERIOD of 3,333 clocks
seam_straddlers      ``seam_straddlers``       360 lines of straddling blobs
===================  ========================  ==================================================

In ``reset_midline`` the link FIFOs are emptied while the reset is held, the
words that arrive during it are dropped and a loss marker goes ahead of the
next word, as the link receiver does. The coefficients are not written again,
so the test also shows that they survive the reset. The expected runs are
those of lines 0 to 19 followed by the whole web. ``ci_short`` keeps its
offsets at 0, so ``reset_offsets`` repeats the reset on a web whose offsets
are far from 0, and there the model describes the reset itself (``pixel_reset``
of the case). Every test also checks that no applied offset moves by more
than one column between two lines in the captured seam state.

The other tests use a line every 2,700 clocks. ``--long`` adds
``burst_back_to_back``, ``head_unplugged``, ``seam_drift_steps`` and
``plain_web_hold``.

To show that every check can fail, the runner also starts the testbench with
``+break=<check>``, which makes one check expect a wrong value (trigger tag,
parity, lockstep, link FIFO depth, first access, register status and
LAST_PEAK). Each of these runs must report errors. It also gives
``compare.py`` a capture made from the model's own files, which must pass,
and eight broken copies of it (a run value, a lost line end, a seam gain, a
window flag, a register, a testbench error, an unfinished run and a seam that
jumps by two columns), which must each fail. The seam jump must be reported by
the slew check itself.

Window ring
-----------

Before the pixel testbench is built, ``ring.sh`` runs ``window_ring`` of the
correlators under Icarus against a shifting ring of 33 registers, the form
that the LUT RAM ring replaced. Both are fed the same random 33-bit sums, a
replace in one clock of eight, and resets of one clock at random and every
20,000 clocks. The testbench compares the head pointer and the pointer two
clocks ahead in every clock, and the head entry and its registered copy in
every clock in which that entry has been replaced since the last reset. Older
entries are skipped, because a reset leaves them in another order in the two
rings, as "Overlap correlator design" explains. A run passes with no mismatch,
more than half of its clocks compared and at least one reset.

The ring is run for 60,000 clocks on seeds 1 and 2 (600,000 with ``--long``).
Two copies with a pointer that wraps one entry early, the head pointer in one
and the read pointer in the other, must each fail. The four results count in
the pixel tally.

Link receiver
-------------

The testbench builds the side's clocks as the top level does: EHXPLLL (40 to
280 MHz and 40 MHz), ECLKSYNCB and CLKDIVF with DIV "3.5", started with the
edge clock stopped while the divider and the IDDR71Bs leave reset. A head
model sends two words per reference cycle at 560 Mb/s, with the clock lane
pattern ``1100011`` and lane n carrying word bits 7n+6 to 7n, first bit
first. Each lane has its own delay. The link FIFO is read at 100 MHz, and
the link registers of the side are read over their request port.

Every run goes through the same sequence:

#. Training words from the release of the link reset. LINK_STATUS must show
   training, and the head must lock within 5,000 link clocks.
#. Two lines of 2,049 words. The FIFO must hold exactly the words sent, with
   no training word.
#. A short line (512 pixel words) in which the clock lane pattern is broken
   for 1, 2 and 3 consecutive link clocks, and then twice for 3 clocks with
   one good clock between. The head must stay locked, and the FIFO must hold
   exactly the words sent.
#. A short line with the clock lane pattern broken for 4 consecutive link
   clocks from pixel word 100. The head must be lost on the 4th. The FIFO
   must hold the words sent up to the 4th broken word, then one loss marker.
   When the clock slip is below 3, the data lanes trail the clock lane by one
   word, so the 4th broken word is not written. The head must lock again
   within 5,000 link clocks of the training words after the line.
#. A short line with 15 parity errors 17 words apart from pixel word 100, and
   a 16th error 256 words after the first. The head must stay locked, and the
   FIFO must hold exactly the words sent, the corrupted words unchanged.
#. The same line with the 16th error 255 words after the first, so that 16
   errors fall within 256 words. The head must be lost on the 16th error. The
   FIFO must hold the words sent up to and including it, then one loss
   marker, and the head must lock again as above.
#. A line with 20 words of parity errors from pixel word 100. The FIFO must
   hold the words sent up to the 16th error word at least and the 20th at
   most, then one loss marker. The head must lock again as above.
#. A line after the relock, received exactly.
#. The head stops in mid-line with the pads held. The FIFO must hold every
   word sent, at most 8 words read while the head failed, and one loss
   marker. When training words return, the head must lock within 5,000
   link clocks, and a last line is received exactly.

The returning-head runs (``+returning=<words>``) run steps 1 and 2 only and
then stop the head until it is lost. The head comes back with the last
``<words>`` pixel words of a line and then sends whole lines at 30,000 lines
per second (2,667 words a line time, 618 of them training words). It must
lock within 8 line times, and a line sent after the traffic must be received
exactly.

At each step LINK_STATUS (locked, training, lost, the slip and the word
errors), LINK_RETRAINS (1 to 5 after each lock) and LANE_DELAY (equal to the
trainer's taps) are read. The word errors must be 16 after the line that
keeps the lock, 32 and 48 after the two losses on errors, and at most 8 more
after the stop. The slip and the taps are compared with the trainer's
outputs in the clock in which the register samples them, because they can
move during training. After each lock the testbench works out where
the edge clock samples every data lane through its chosen tap and requires
at least a quarter of a bit to the nearest bit edge. With
``+training_pixels`` every pixel word of the returning head copies the
training word on lanes 0 to 2, and the lock there must keep the
specification's margin of 10 taps (250 ps). An unlisted address
must answer with status 2, and a write to LINK_STATUS must have no effect.

The runs sweep the head phase over the 7 bit positions at 4 sub-bit phases
(7 with ``--long``), with every lane, the clock lane included, skewed at
random within half a bit. Further runs put data lane 3 one whole bit late or
lane 0 one whole bit early, with the other lanes within a quarter of a bit,
which is where lanes aligned on their own would lock a word apart. Fourteen
returning-head runs cover the 7 bit positions at a random phase, with the
head coming back 1,150 or 1,350 words before a line gap, and two more have
a data lane a whole bit late or early. Four runs with pixels that copy
the training word use the phases and gap positions that gave the least
margin without the margin checks. The runner prints the range of lock times
and the least margin of each kind. Nine more runs with
``+break=<check>`` must each fail. Seven of them make a check expect a wrong
value (lock time, words, marker, register, margin, prefix and retrains).
``clock_run`` breaks the clock lane for 4 clocks where the head must stay
locked, and ``error_window`` moves the 16th error of the line that must keep
the lock to 255 words after the first.

What is not checked
-------------------

* The pixel testbench never asserts ``run_full``, so run FIFO backpressure
  and the drop of runs on a full FIFO are not exercised.
* Encoder and external triggers, the trigger filter, TRIGGER_MIN_PERIOD
  suppression and the strobes are not checked. Only the internal trigger
  drives the lines.
* The ``history`` stream and its stitched columns are only checked through
  the runs and the correlators, not word by word.
* DETECT_CONTROL reloads, host writes of SEAM_GAIN or thresholds during a
  web, and coefficient writes during a line are not driven, because the
  model applies registers only before a web starts.
* LINE_DEADLINE is left at 256 and late headers are never sent.
* The link testbench has no jitter, one head per side and a fixed 25 ps tap.
  Lock times depend on the primitive models' assumptions. A stopped head is
  modelled with its pads held, not left floating.
* A broken clock lane pattern is always the inverted pattern, and a word
  error is always a parity error. Errors from the valid, training and header
  bits are not sent.
* The returning head is only checked at 30,000 lines per second with random
  pixels or with pixels that copy the training word. Other pixel patterns
  that match a training slice on some lanes, and slower line rates, are not
  run.
* The link receiver is not run together with the pixel domain here, so the
  loss marker is checked on each side against the link design's format
  only.
