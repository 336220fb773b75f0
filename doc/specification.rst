Specification
=============

The frame grabber takes four line-scan heads over 7:1 LVDS links and sends
one record per defect over gigabit Ethernet. Heads 0 to 3 cover the web from
left to right. Each head has 4,096 pixels and overlaps its neighbour by 256.
This page states the function of every unit exactly enough to build the
bit-exact reference model from it. Formats are in the interface page, and the
budgets that size the design are in the budgets page.

In the formulas, ``>>`` on a signed value is an arithmetic shift (floor),
``clamp(v, a, b)`` limits v to the range a to b, and all arithmetic is on
integers.

Lines and line numbers
----------------------

A line number is 32 bits wide and counts from 0 at the first trigger after a
pixel domain reset. The trigger sends its low 16 bits to every head as the
line tag. The line aligner extends a received tag t to the line number n that
satisfies ``n mod 65536 = t`` and lies in ``last + 1`` to ``last + 32768``,
where last is the newest line started. A header whose tag maps to a line at
or before last is late, and its line is discarded and counted as missed.

Head link receiver
------------------

Each side has one receive PLL, run from the local 40 MHz reference, that
makes the 280 MHz edge clock and, through a divide-by-3.5 CLKDIVF, the 80 MHz
link clock. The heads are frequency-locked to the same reference, so every
lane arrives at the link rate with a fixed but unknown phase. A lane is
delayed by its DELAYF and deserialised by its IDDR71B into a 7-bit slice per
link clock. The word aligner keeps the last two slices of a lane (14 bits) and
selects 7 consecutive bits at a slip of 0 to 6.

Training proceeds per head in this order:

1. The clock lane's slip is found: the slip at which the selected slice
   equals ``1100011`` in 16 consecutive link clocks.
2. Each data lane's DELAYF is swept over its 128 taps in steps of 4. At each
   tap the lane is sampled for 32 words after a settling time of 4 words,
   and the tap passes if every sample at the lane's slip equals the lane's
   slice of the training word. The data lane's slip is searched only within
   3 bits either side of the clock lane's slip, wrapping into the previous or
   next slice with a one-word delay. A tap is judged only on samples that
   look like training words, by the rule in Link receiver and top level,
   Training, and it is sampled again while the head sends a line. Every lane needs a run of at
   least 6 passing taps, and its tap is set to the middle of its longest run.
3. Every lane must then read 64 consecutive training words 10 taps below its
   middle tap and 64 more 10 taps above it. A word that is neither a training
   word nor a line word without error sends the head back to step 1.
4. The head is locked once 64 consecutive words at the middle taps are
   training words with good parity and the clock lane pattern.

Line words during steps 3 and 4 restart the count of training words and are
not errors. The head therefore locks only with at least 10 taps (250 ps at
the nominal tap) of margin on every lane either side of its sampling point,
whatever mix of training words and line words the head sends.

A locked head is lost when the clock lane pattern fails in 4 consecutive
link clocks, or when 16 word errors occur within 256 words. A lost head is
retrained from step 1 without any register access, and it must lock within
5,000 link clocks of clean training words. A head that sends lines at 30,000
a second while it trains, with the training words only in the line gaps,
must lock within 8 line times (21,336 link clocks). A head's training never
stops or resets the side's ECLKSYNCB or CLKDIVF, so the other head of the
side keeps its lock.

Words of a locked head are written into the head's link FIFO (512 words,
link to pixel domain). Training words are not written. A line that is cut
short by a loss is completed by the line aligner as described below.

Line aligner
------------

The line aligner starts every line on all heads in the same pixel clock. When
the first header of line n reaches the head of any link FIFO, the aligner
waits up to ``LINE_DEADLINE`` pixel clocks for the headers of line n from the
other locked heads. It then starts line n on every head. A head whose header
of line n has not arrived gets a blank line, and its ``MISSED_LINES`` counter
is incremented. A header of an older line that is found later is dropped with
its pixels. A head that loses lock in the middle of a line delivers its
remaining words as zeros, and the line is marked blank at its end, so the
defect detector discards its runs. Every line of the pixel stream carries the
line number, and the first line after a pixel domain reset or a background
reload carries ``first``.

Flat field and seam gain
------------------------

Each head has 4,096 coefficients of 36 bits. Bits 35:24 are the offset (12
bits, unsigned) and bits 23:6 the gain (18 bits, unsigned, Q2.16, 65,536 is
unity). Bits 5:0 are ignored. Pixel i of the head, with raw value x, becomes:

.. code-block:: text

   d = max(x - offset_i, 0)
   f = min((d * gain_i + 32768) >> 16, 16383)
   y = min((f * seam_gain + 8192) >> 14, 4095)

where ``seam_gain`` (18 bits, Q4.14, 16,384 is unity) is the head's value
latched at the start of the line. The pixel value y (12 bits) is used by
everything downstream. A blank line passes through as a blank line.

Defect detector
---------------

Each head keeps a background value ``bg`` for each of its 4,096 columns (16
bits, Q12.4). For pixel i with value y on a non-blank line:

.. code-block:: text

   B = bg_i >> 4
   dark   = y + t_dark < B
   bright = y > B + t_bright
   rate   = (dark or bright) ? rate_defect : rate_normal
   diff   = (y << 4) - bg_i
   step   = diff >> rate
   step   = 1 if diff > 0 and step == 0
   bg_i  += step

``t_dark``, ``t_bright``, ``rate_normal`` and ``rate_defect`` are the head's
registers latched at the start of the line. Defect pixels still pull the
background, at the slower rate, so that a brightness step of the web is
followed and an endless blob cannot form. The floor shift already moves the
background down by at least one step, and the rise is raised to one step, so
the background reaches any steady level at every rate. On a line marked
``first`` the background is loaded (``bg_i = y << 4``) and no pixel is
classified. A head's first non-blank line after a pixel domain reset, a
background reload or a blank line of that head is marked ``first``, so a head
that comes back after a loss learns its background again. A blank line leaves
the background unchanged and has no runs.

The contrast of a defect pixel is ``B - y`` when dark and ``y - B`` when
bright.

Stitched columns and owned spans
--------------------------------

Seam c lies between head c and head c + 1. Its offset ``o_c`` (signed, -16 to
+16) states that pixel j of head c + 1 sees the web point of pixel
``3840 + j + o_c`` of head c. For line n, with the applied offsets of that
line, head c starts at stitched column

.. code-block:: text

   X_0 = 0
   X_c = 3840 c + o_0 + ... + o_(c-1)

and the frame width is ``W = X_3 + 4096``, from 15,568 to 15,664. The seam
position ``s_c = X_(c+1) + 128`` is the first stitched column owned by head
c + 1. Head c owns stitched columns ``s_(c-1)`` to ``s_c - 1``, with
``s_(-1) = 0`` and ``s_3 = W``. Every stitched column is owned by exactly one
head, so no pixel is counted twice.

The run encoder of head c works on its owned columns only. A run is a
maximal sequence of adjacent owned columns that are all dark or all bright.
It carries its polarity, its first and last stitched columns, the sum of its
pixel values and the sum of their contrasts. At most 512 runs are kept for one
line, in column order. Further runs of that line are dropped, and the line is
marked run overflow. The end-of-line entry carries the line number, the blank
and overflow marks and the head's seam positions ``s_(c-1)`` and ``s_c``.

Blob labeler
------------

Each head has its own labeler in the label domain. Runs of one line are taken
in column order. Run r of line n and run p of line n - 1 are connected when
they have the same polarity and ``r.start <= p.end + 1`` and
``p.start <= r.end + 1`` (8-connectivity). A fragment is a set of runs of one
head that is connected through such pairs. A blank line has no runs.

A fragment closes on the first line that has none of its runs. Its close
line is that line, and its last line is the one before.

Seam-edge runs
  A run of head c on line n is a right-edge run (c < 3) when its end is at or
  beyond ``min(s_c(n), s_c(n-1)) - 4``, and a left-edge run (c > 0) when its
  start is at or before ``max(s_(c-1)(n), s_(c-1)(n-1)) + 3``. The seam
  positions of the line before the first line after a label domain reset are
  those of the first line. Every applied offset moves by at most one column
  per line, a pixel domain reset included, and all three can move on the same
  line, so seam 2 can move by three columns. The margins cover that move, so
  every pair of runs that touches across a seam includes a seam-edge run on
  each side.

Seam fragments
  A fragment becomes a seam fragment on the first line on which one of its
  runs is a seam-edge run. The seam positions arrive with the end-of-line
  entry, so seam slots are given out at the end of the line, after all of its
  unions. The seam-edge runs of the line are then taken in column order, and
  each is judged by the fragment that it belongs to after those unions. At the
  first such run of a fragment that is neither a seam fragment nor refused,
  the fragment takes one of the labeler's 64 seam slots and is reported with
  NEW_SEAM. If no slot is free, the fragment is refused. A refused fragment
  stays an interior fragment for the rest of its life, never asks for a slot
  again, and carries ``merge_overflow``, which also survives a cut. A seam
  fragment stays one for the rest of its life. The slot of a seam fragment
  that closes, or that is absorbed into another seam fragment, on line n is
  free again from line n + 3. Note that a fragment that reaches the seam on
  line n and is joined to a seam fragment on the same line takes no slot of
  its own, even when it reaches the seam ahead of the run that joins them.
  Every seam-edge run of a seam fragment is reported to the merger (EDGE_RUN)
  under the fragment that it belongs to at the end of the line. The seam-edge
  runs of interior fragments are not reported.

Unions
  When a run connects to two or more fragments, they are united into one,
  which is a seam fragment if any of them was one. A fragment that takes its
  slot at the end of line n is still an interior fragment in the unions of
  line n. When a seam fragment and an interior fragment unite, the seam
  fragment survives, and the interior sums reach the merger with its next
  FLUSH. The survivor of a union with a refused fragment carries
  ``merge_overflow``, and if it is interior, it is refused too. When two seam
  fragments unite, a UNION event names both, and the absorbed one's slot is
  freed as above.

Sums
  Every fragment keeps its area, x_min, x_max, first line, last line, intensity
  sum, contrast sum, polarity and flags. A fragment that has a run on a line
  on which its head hit the run limit gets ``run_overflow``.

Interior fragments
  An interior fragment that closes on line n becomes a record, with ``heads``
  set to its own head only. At the end of line n, an interior fragment whose
  first line is ``n - 4095`` or earlier is cut: a record flagged ``clipped``
  is emitted for it, and it goes on with empty sums and first line n + 1,
  keeping only its polarity and ``merge_overflow``. A fragment with an area
  of zero emits no record.

Seam fragments are never cut by the labeler. Their sums are handed to the
merger at the end of every line on which they changed (FLUSH), and the
labeler's copy is then emptied. A seam fragment's first FLUSH carries all that
it had gathered as an interior fragment. Every FLUSH of a seam fragment that
has absorbed a refused fragment carries ``merge_overflow``, so the flag comes
back to its blob after the merger cuts it.

Labels are 11 bits wide, and the label table holds 2,048 labels. The budgets
page shows that no more than 1,600 can be in use, so the table never runs
out and the records never depend on its size. The labeler reports the most
labels in use and the most label clocks that one line took.

Blob merger
-----------

The merger keeps one blob entry for every group of seam fragments that touch
across seams. It works one line at a time. It starts line n once every
labeler has delivered its LINE_END of line n, and it does, in this order:

1. Takes NEW_SEAM events, giving each new seam fragment a blob of its own.
2. Adds every FLUSH of line n to the blob of its fragment.
3. Forms contacts between seam-edge runs of neighbouring heads: run a of
   head c and run b of head c + 1 touch when they have the same polarity and
   ``b.start <= a.end + 1`` and ``a.start <= b.end + 1``, taking a and b from
   lines n and n, n and n - 1, and n - 1 and n. Touching fragments' blobs are
   united.
4. Applies the labelers' UNION events of line n, uniting blobs and moving the
   absorbed fragment to the survivor.
5. Applies the CLOSE events of line n. A blob whose fragments have all closed
   is emitted as a record, unless its area is zero.
6. Cuts every open blob whose first line is ``n - 4095`` or earlier: it is
   emitted as a record flagged ``clipped`` with last line n, and it goes on
   with empty sums, keeping only its polarity. Its fragments stay in it.
7. Passes on the interior RECORD events of line n, then marks the end of
   line n in the record FIFO.

A union adds the sums, takes the smaller x_min and first line, the larger
x_max and last line, and ORs heads and flags. Dark and bright fragments never
touch, so they never merge. Unions are applied before closes, so a fragment
that closes on the same line as its neighbour's contact is never emitted
alone. The merger keeps a fragment's entry until it has finished the line
after the one on which the fragment closed or was absorbed, because the
contacts of that line still read its seam-edge runs. A labeler must not
start line n + 3 before the merger has finished line n + 1, so a reused label
never meets a stale entry. A blob that is still open after the last line of
a run gives no record.

The order of records with the same close line is free. Records of a lower
close line always leave before those of a higher one within one line
numbering, and the records cut by a pixel reset leave before those of the
numbering after it.

Second moments
--------------

A later release adds five sums to every record, from which the host finds a
blob's orientation and elongation. They are taken over the same pixels as the
area. A pixel at stitched column x on line y counts with x and with
``v = R - y``, where R is the record's close line, or its last line when the
record is clipped. So v runs from 1 to 4,096 in a closed record and from 0 to
4,095 in a clipped one.

==========  ===========  ============================  ====
Sum         Definition   Largest value                 Bits
==========  ===========  ============================  ====
``sum_x``   Σ x          5.03e11                       39
``sum_xx``  Σ x²         5.25e15                       53
``sum_v``   Σ v          1.31e11                       37
``sum_vv``  Σ v²         3.59e14                       49
``sum_xv``  Σ x v        1.03e15                       50
==========  ===========  ============================  ====

The sums are exact unsigned integers, and nothing is rounded anywhere. The
largest values fill 4,096 lines of a 15,664-column frame. You get the central
moments as ``A sum_xx - sum_x²`` and so on, divided by A², in integer
arithmetic of at least 80 bits.

Every fragment and blob keeps the five sums with v counted from a reference
line that moves on by one line at a time, so that sums of the same reference
simply add. A run of line n from column a to column b adds Σx and Σx² over
its columns, and nothing to the other three, because its own line is the
reference. Moving the reference on by one line (a fold) replaces, with the
values before the fold on the right:

.. code-block:: text

   sum_v  = sum_v + A
   sum_vv = sum_vv + 2 sum_v + A
   sum_xv = sum_xv + sum_x

The labeler folds every interior fragment that has a run on line n once, at
the end of line n, after the line's unions and after the cut check. A
fragment that closes on line n, or is cut there, is sent without that fold,
and a cut fragment goes on with all five sums at zero. Seam fragments are
never folded in the labeler, so a FLUSH of line n has reference n. The merger
folds every blob that stays open once in its end-of-line scan of line n - 1,
after that line's closes and cuts, so before the FLUSH events of line n are
added. Unions in the labeler and the merger add all five sums. A
record therefore gets reference R as stated above, whatever the order of the
unions. The budgets page, section Second moments, derives the cost of this
form, which exceeds the tenth of the labelers and merger that the
requirements allow.

Overlap correlator
------------------

Each seam has a correlator that measures the seam offset and the gain error
between its two heads from the flat-fielded pixels y of the overlap, head c's
columns 3,840 to 4,095 (called A) and head c + 1's columns 0 to 255 (called
B). On every line where both heads are non-blank it adds:

.. code-block:: text

   a(i) = A(i) - A(i-1)              for i = 3841 .. 4095
   b(j) = B(j) - B(j-1)              for j = 1 .. 255
   C(s)  += sum over j = 17..239 of a(3840 + j + s) * b(j)     s = -16 .. 16
   SA(s) += sum over j = 17..239 of A(3840 + j + s)
   SB    += sum over j = 17..239 of B(j)

A window is ``WINDOW_LINES`` consecutive lines, counted from 0 at a pixel
domain reset, blank or not. At the end of a window the correlator evaluates
and clears its sums. The window is held, with nothing changed, if either head
was blank on any of its lines. Otherwise:

.. code-block:: text

   peak s*   = the s with the largest C(s). Ties go to the smaller |s|,
               then to the negative s
   runner-up = the largest C(s) with |s - s*| >= 2
   accepted  = C(s*) > 0  and  C(s*) >= MIN_ENERGY * 65536
               and  C(s*) - runner-up >= C(s*) >> MARGIN_SHIFT

Every window that is not accepted, for a blank head or a weak peak, counts in
``WINDOWS_HELD``. An accepted window with automatic offset sets the seam's
``OFFSET_TARGET`` to s*. An accepted window with automatic gain compares ``SA(s*)`` with ``SB``.
With tolerance ``tol = SA(s*) >> GAIN_TOLERANCE_SHIFT``, the head on the far
side of the seam from the reference head has its seam gain stepped by
``GAIN_STEP`` so as to bring the two sums together: when the reference head
is c or to its left, head c + 1 steps down if ``SB > SA + tol`` and up if
``SB < SA - tol``. When the reference head is c + 1 or to its right, head c
steps down if ``SA > SB + tol`` and up if ``SA < SB - tol``. Seam gains are
limited to 8,192 to 32,767. A plain web, a blank head or a weak peak thus
leaves the last good offset and gain in place.

The new target and gains take effect at the start of line ``L + 2``, where L
is the last line of the window. At the start of every line, the new target
and gains (if any) are taken first, and then each applied offset moves one
column towards its target. C(s) needs 45 bits with sign at a window of 4,096
lines and is kept in 48 bits. SA(s) and SB are kept in 32 bits without sign.
The same applied offsets are used by the run encoders, the labelers' seam
positions and the stitcher for that line.

Applied offsets and targets are 0 at configuration, and a pixel domain reset
leaves both as they are. Every applied offset therefore moves by at most one
column from one started line to the next, across a pixel domain reset too, and
the seams stay where the label domain's open fragments left them. The reset
loses the line in progress and any target or gain update that was still
pending. The sums, windows, seam gains and every other seam register return to
their reset values. The first line after the reset is marked ``first`` on
every head. Because the lost line took its step, an applied offset can differ
by two columns between the last line delivered before the reset and the first
line after it. That first line has no runs, because its background is loaded,
so no seam-edge run is ever judged across the two steps.

Stitcher and history
--------------------

For every line, the stitcher writes a stitched row of 8-bit pixels
``y >> 4`` to SDRAM. Column x of the row holds the pixel of the head that owns
it. A blank head's owned columns are written as 0, and so are the columns
from W to 15,663. Bytes 15,664 to 16,383 hold the line's metadata: the line
number (bytes 15,664 to 15,667, little-endian), the three applied offsets
(bytes 15,668 to 15,670, signed), the blank marks of the heads (byte 15,671,
bit c for head c), and zeros.

Line n is stored in row ``n mod 4096`` of all four SDRAM banks. Bank b holds
stitched bytes 4,096 b to 4,096 b + 4,095 of the line, at column address
(byte offset within the bank) / 8, one 64-bit word per column. The ring thus
holds the last 4,096 lines.

Thumbnails
----------

Every emitted record asks for a thumbnail of ``THUMB_WIDTH`` by
``THUMB_HEIGHT`` pixels centred on its bounding box:

.. code-block:: text

   cx = (x_min + x_max) >> 1
   cy = (first_line + last_line) >> 1
   x0 = clamp(((cx - THUMB_WIDTH / 2) >> 3) << 3, 0, 15664 - THUMB_WIDTH)
   y0 = max(cy - THUMB_HEIGHT / 2, 0)

The thumbnail is rows y0 to ``y0 + THUMB_HEIGHT - 1`` and columns x0 to
``x0 + THUMB_WIDTH - 1`` of the history. It is cut once its last row has been
written, so a thumbnail whose rows go past the last line of a run is never
cut. It is dropped if row y0 has already been overwritten at that time, if
the link has no room, or if the thumbnail queue is full. Each drop is sent as
a thumbnail-dropped entry with the blob number of its own record, behind any
waiting records. A thumbnail that cannot get an entry, because the queue has
no place left even for a run of drops or because the memory domain is reset,
is counted without one. Every lost thumbnail is counted exactly once, and the
Interface page, section Lost thumbnails, says what the host sees. The record
itself is never held back for its thumbnail.

Record stream and latency
-------------------------

Records leave in stream datagrams, records ahead of thumbnails. A datagram
that holds a record is sent at the end of every line. A record that is still
waiting when the line being received reaches its close line plus 7 is dropped
and counted, so every record that is sent is on the wire within eight line
times of its close while lines are at least 33.3 us apart.

The record FIFO between the label and memory domains may fill in a burst of
closes, up to its 512 entries, because the merger never waits for it. While
fewer than two entries are free, the merger drops records and keeps the last
entry for the line end. Every entry that is written leaves the FIFO unchanged
and in order. A line-end entry carries the number of records dropped since
the previous line-end entry was written, which is added to
``RECORDS_DROPPED`` and skipped in the blob numbers, so the gaps in the blob
numbers equal the records dropped, by the merger or as late.

When the record stream reads nothing between two line ends, the second line
end finds the FIFO full. The merger then writes no line-end entry for that
line and keeps its drop count, and the next line-end entry that is written
carries the drops of every line since the last one written. No record is
lost with the missing entry, because the FIFO is full at a line end only when
the previous line end filled it and nothing was read since, so none of the
line's records was written. A line end is skipped in the same way while the
memory domain holds the FIFO's read side in reset, and the first line-end
entry after the release carries the drops of those lines. Line-end entries
therefore come in line order, but a line may have none.

Records across a domain reset
-----------------------------

A reset of one domain never joins lines from before it with lines after it
into one blob. A blob that is open when a pixel or label domain reset cuts it
is recorded with the flag ``reset_cut``, and the host sees every reset as a new
session. The pixel side numbers the entries that tell the labelers where a
reset fell, so each labeler works out its own lines from its own run FIFO and
no labeler waits for another. A link domain reset reaches the records only
through the blank lines of its heads, and a phy_rx domain reset does not reach
them.

Pixel domain reset
~~~~~~~~~~~~~~~~~~

A pixel domain reset loses the line in progress, and the lines after it are
numbered again from 0. Each run encoder keeps R, the number of the line after
the last line that it ended, through its reset, as the pixel domain keeps the
applied offsets. Once its reset has ended, the encoder writes a flush entry
that carries R into its run FIFO, ahead of anything else. The four encoders
end their lines and see their reset in the same pixel clock, so every flush
entry of one reset carries the same R. A second pixel reset that comes before
the flush entry has been written leaves one flush entry, with the R of the
first reset. The labelers keep every run and end-of-line entry that they took
before the reset, and the run FIFOs drop the rest.

Let n(h) be the line after the last end-of-line entry that labeler h took, or
the line of its line-number entry if it has taken no end-of-line entry since
then. The labeler may already have taken some runs of line n(h), and n(h) is
at most R because the end-of-line entry of line R was never written. On the
flush entry each labeler, on its own:

1. ends its lines n(h) to R, line n(h) with the runs of it that it took and
   the others without runs, all with the seam positions of line n(h) - 1;
2. ends the empty flush line R + 1, so every fragment has closed by the end
   of it;
3. then expects line 0.

Every fragment event of these lines carries ``reset_cut``, and so does every
blob that receives one. A record cut at the 4,096-line limit on one of these
lines carries both ``clipped`` and ``reset_cut``. The first, last and close
lines of the records follow the usual rules in the numbering from before the
reset, so a blob with runs on line n(h) has close line n(h) + 1. In the usual
case the reset falls in line R before any run of it is written, and every
labeler has finished line R - 1. Every open blob then closes on line R with
``reset_cut``, and nothing is left to close on the flush line.

A labeler that has no line number (after a label domain reset, before it took
a line-number entry) ends the lines from S to R, all empty, and then the flush
line. S is the line of the last line-number entry that the encoder wrote, and
R + 1 when it wrote none since the label domain reset. The flush entry gives
S as the count R + 1 - S. Every labeler therefore ends every line from the
lowest n(h) to R + 1 exactly once, and the merger takes these lines in order
like any others. The merger's line-end entry of the flush line, and no other,
carries ``reset_cut``, so every flush entry gives exactly one such entry, also
when no labeler had taken anything.

Seam slots and labels are freed by the count of lines that a labeler has
ended, flush lines included, so a seam slot freed on line n of a flush is free
again three lines later in that count. One freed on the flush line is free
from line 2 of the new numbering.

The records of the flush are written by the merger like those of any line. The
record stream keeps a flag that is set at the rise of the pixel domain's
in-reset bit (bit 10 of ``DOMAIN_STATUS``). It is cleared when the stream takes a line-end
entry with ``reset_cut``, or when the record FIFO is reset, because a label
domain reset can empty the run FIFOs of their flush entries. While the flag is
set, no record is dropped as late, because the close lines of these records
belong to the numbering before the reset. The Budgets page derives the time
from the end of the reset to the flush line's line-end entry and the wait of
the records behind it. Note that the records of the flush are made only once
the reset has ended, so a pixel domain held in reset holds them back, while no
line is taken.

A thumbnail is cut only from the ring of its own numbering. Every window that
the cutter has not read when the pixel reset begins is dropped with reason 1,
and so is the window of every record that the record stream reads while its
flag is set, which includes every record with ``reset_cut``. Each drop gets its
entry and is counted as in Thumbnails. A window can wait for the link for up
to 256 lines after it became due, and its record leaves within eight line
times of its close. Whether a window that became due
within 264 lines before the reset was read in time, and so is sent rather than
dropped, is therefore free.

Label domain reset
~~~~~~~~~~~~~~~~~~

A label domain reset clears the labelers and the merger. The open fragments
and blobs are lost without a record. The records in the record FIFO and the
merger's count of records dropped since its last line-end entry are lost too,
without a count.

The run encoders see the label domain's reset through one synchronizer that
all four share. Every line that is in progress at any time while they see it,
and every line whose end is still queued in an encoder, is dropped whole, runs
and end-of-line entry. Once the reset has ended, each encoder writes a
line-number entry with the number N of the first line that it then writes
whole, ahead of that line's runs. Because the synchronizer is shared, the four
encoders resume on the same line. A reset longer than any number of lines
therefore needs no further rule.

A labeler that takes a line-number entry expects line N next. Every fragment
that has a run on line N may have begun before the reset, so it carries
``reset_cut``, and so does its blob. At power-on the first line is line 0,
which has no runs, so the flag never shows there.

The memory domain goes on, so the blob numbers and the stream sequence
continue without a gap for the lost records. You learn of the loss from the
new session. A lost record asks for no thumbnail.

A pixel and a label domain reset together, as on a loss of lock of PLL UL, give
a flush entry to labelers without a line number. They end only the flush line,
and the first line that the encoders write after both resets has its
line-number entry.

Memory domain reset
~~~~~~~~~~~~~~~~~~~

A memory domain reset loses, without a count, the records in the record
FIFO, those in the datagram buffers, those on the wire, and those that the
merger writes while the record FIFO shows its far side in reset, together
with the line-end entries that would have counted them. The labelers and the
merger go on, so no blob is cut: a blob that is open at the reset is sent
whole after it, without ``reset_cut``. The blob numbers, the stream sequence,
``RECORDS_SENT`` and ``RECORDS_DROPPED`` start again from 0, and the session
advances. Every thumbnail that was asked for and has not reached the MAC
whole is counted in ``THUMBNAILS_DROPPED``, as in the Interface page,
section Lost thumbnails, and a window of a line from before the reset is
dropped with reason 1.

Encoder and trigger
-------------------

Encoder inputs and ``trigger_in`` are synchronised with two flip-flops in the
pixel domain and then filtered: a filtered input changes only after the
synchronised input has held its new level for ``FILTER_LENGTH`` pixel clocks.
The quadrature decoder counts every edge of A and B (four counts per encoder
period), up for A leading B and down otherwise. An illegal transition (both
inputs changing at once) is ignored.

The trigger source is set by ``TRIGGER_CONTROL``. In encoder mode, a
trigger is made every ``TRIGGER_DIVIDER`` counts of forward motion, and
backward motion must be made up before the next trigger. In external mode,
every rising edge of the filtered ``trigger_in`` is a trigger. In internal
mode, a trigger is made every ``INTERNAL_PERIOD`` pixel clocks. A trigger
less than ``TRIGGER_MIN_PERIOD`` pixel clocks after the previous accepted one
is suppressed and counted. Every accepted trigger increments the line number,
sends a trigger frame with the new line's tag to all four heads at once, and
pulses both strobes for ``STROBE_WIDTH`` pixel clocks.

Slow interfaces
---------------

The head setup links, the board I2C bus and the configuration flash are
served by small engines in the memory domain behind the board registers, and
the host reaches them over the control port. Each engine moves one byte per
register access, and none of them makes the register bus wait, so a request
that meets a full FIFO or a busy engine is dropped and flagged as the
interface page states.

Each head has a setup UART with a transmit FIFO and a receive FIFO of 16
bytes each. One prescaler of SETUP_DIVISOR + 1 memory clocks makes the
sixteenth-bit tick of all four heads. A transmitter starts a frame only on a
bit boundary of that tick, so a byte waits up to one bit before it leaves,
and a frame that follows another gets a second stop bit. The receiver
synchronises the serial-in pair with two flip-flops, takes a low level at a
tick as a start bit, and samples each bit eight ticks later, in its middle. A
start bit that is high again at its middle is ignored. A frame whose stop bit
is low is dropped and sets the framing flag. A head that is unplugged leaves
its serial-in pair undriven, and the bytes and flags that its receiver
collects then carry no meaning.

The flash master shifts one byte per write of FLASH_DATA, most significant
bit first, in SPI mode 0. The flash clock leaves on the configuration clock
pin through USRMCLK, and the configuration port stays disabled
(MASTER_SPI_PORT=DISABLE). MISO is sampled in the memory clock that lowers
the flash clock, which leaves nearly a whole flash clock period for the
flash's output delay and the board. The chip select follows FLASH_CONTROL
bit 0 alone, so the host frames each flash command.

The I2C master runs each command as a sequence of quarter periods of SCL. A
data bit is four quarters: SCL low, SDA set, SCL released, SCL high. SDA
changes only a quarter after SCL has fallen, so a data change is never taken
as a start or a stop. A quarter in which SCL is released counts only from the
moment SCL is seen high, which honours clock stretching by a slave. SDA is
sampled at the end of that quarter. A byte ends with SCL held low, so the bus
stays owned between commands. A start, a repeated start and a stop hold each
level for two quarters, which meets the set-up and hold times of standard
mode at the default divisor. The master does not detect a loss of
arbitration, because it is the only master on the board, and it has no
time-out on a stretched clock. A slave that holds SCL low keeps the command
busy until the host writes a release.

A memory domain reset stops every engine at once, empties the FIFOs, clears
the flags and settings, and leaves the serial-out pairs high, the chip select
high and both I2C lines released. A frame or flash byte in flight is cut, and
the host must treat a head or the flash as being in an unknown state after
a reset and set it up again.

Clock domains and resets
------------------------

=============  =========  =====================================================
Domain         Clock      Logic
=============  =========  =====================================================
link_left      80 MHz     Word aligners and link FIFO write sides of heads 0, 1
link_right     80 MHz     The same for heads 2, 3
pixel          100 MHz    Line aligner, flat field, detector, correlators,
                          stitcher input, encoder and trigger
label          75 MHz     Labelers, merger
memory         125 MHz    SDRAM, history writer, thumbnails, Ethernet transmit,
                          control protocol, register bus master, setup UARTs,
                          flash and I2C masters
phy_rx         125 MHz    RGMII receive
=============  =========  =====================================================

Every domain has its own reset, asserted asynchronously and released by a
two-flop synchroniser in that domain. A domain is reset at power-on, when its
PLL loses lock, and while its bit in ``DOMAIN_RESET`` is set. No port accepts
a transfer while the logic behind it is in reset: a FIFO or handshake whose
far side is in reset shows not-ready (or empty) on the near side, drops what
it held, and is empty on release. A register access to a domain in reset
completes with status 1. A reset of any domain advances the session number.
The clock plan gives the effect of each domain's reset on every other domain.

Each domain reset reaches its logic through two levels of registered copies
below the synchroniser, and no reset net drives more than 256 loads. A copy
is set at once by the copy above it and released one clock after it. A
domain therefore enters reset asynchronously, every unit by the second clock
edge after its synchroniser's output rises, and every unit leaves reset at
the same edge: when the synchroniser's output falls after edge n, the domain
acts for the first time at edge n + 3. Each end of a crossing takes a copy at
the same depth as the logic behind it, and the reset flag that it sends to
the far side is its own copy. The bit of a domain in ``DOMAIN_STATUS`` comes
from a copy at the same depth.

Only state that must have a value after a reset is reset: valid bits,
handshake levels, state machines, pointers, counters, accumulators and
timers, registers with a reset value in the register map, synchronisers of
levels, flags and Gray pointers, and output pins whose level in reset is
specified. Every other register is undefined until its valid bit is set,
keeps what it held before a reset, and reaches a control output only through
its valid bit. The Reset tree page places the copies and lists the registers
of each unit that keep a reset.
