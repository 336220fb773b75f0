Labeler and merger model
========================

The labeler and merger model turns the contents of the four run FIFOs into
blob records. It works on runs, fragments and events, not on clock cycles, so
its records are what the label domain must send, while the cycle timing, the
label numbers and the order of records within one close line are left to the
RTL. It is written in plain Python (``model/fgmodel``) and needs nothing
beyond the standard library, with pytest for its tests.

===================  ==========================================================
File                 Contents
===================  ==========================================================
``labeler.py``       One labeler per head: fragments, seam slots, events
``merger.py``        Blob entries, contacts across seams, record emission
``blobs.py``         ``label_and_merge`` and the case runner
``runfile.py``       Run FIFO dumps and the sketch format of the directed cases
``reference_cc.py``  Flood-fill reference and random webs
``datagram.py``      Stream and control datagrams
===================  ==========================================================

Running it
----------

You run its tests from the repository root::

   python3 -m pytest model/tests/test_labeler.py model/tests/test_merger.py \
       model/tests/test_records.py model/tests/test_reference.py model/tests/test_resets.py -q

They take about 30 seconds. To get run files and expected records for a
testbench, give the runner one or more sketches, or folders that hold
``runs0.txt`` to ``runs3.txt``::

   cd model
   python3 -m fgmodel.blobs ../tests/cases/labeler/*.txt --output ../build/labeler_model/cases

Each case gets a folder with the four run files and ``records.txt``, which
holds one ``Record.text()`` line per record, sorted by close line.

From Python, ``label_and_merge(lines)`` takes the lines in order, each as a
list of four ``HeadLine`` values in head order, and returns every record with
blob number 0. Blobs that are still open after the last line give no record,
so a case should end on an empty line. Pass a list as ``statistics`` to get
one ``LineStatistics`` per line.

Data structures
---------------

==================  =============================================================
Structure           Meaning
==================  =============================================================
``Run``             Polarity, first and last stitched column, isum, csum
``LineEnd``         Line number, blank, overflow, ``seam_left``, ``seam_right``
``HeadLine``        One head's runs of one line and its end-of-line entry
``Sums``            Area, x_min, x_max, first and last line, isum, csum,
                    polarity, heads and the four record flags
``Fragment``        A labeler's connected set of runs, with its sums, seam flag,
                    slot and a no-slot mark
``LabelerLine``     One head's events of one line, grouped by type
``Blob``            A merger entry with its sums and its count of open fragments
``Record``          The blob record of the interface page
``LineStatistics``  Labels, seam slots and blob entries in use for one line
==================  =============================================================

A fragment's identity is a Python object, so records never depend on label
numbers. The events are those of the interface page, section Internal
streams, with fragments in place of labels: ``NewSeam``, ``EdgeRun``,
``Union``, ``Flush``, ``Close`` and ``RecordEvent``. A ``LabelerLine`` keeps
them in one list per type, and its line number and blank mark stand for
LINE_END.

Labeler
-------

Each rule below is taken from the specification, section Blob labeler, unless
another section is named.

Connectivity
  A run of line n joins every fragment that owns a run of line n - 1 with the
  same polarity and ``r.start <= p.end + 1`` and ``p.start <= r.end + 1``.
  The first such fragment in column order survives and the others are
  absorbed into it. A fragment that owns no run of line n closes on line n,
  with its last line at n - 1. A blank line has no runs and closes every
  fragment of its head.

Seam-edge runs
  A run of head c < 3 is a right-edge run when ``end >= min(s_c(n),
  s_c(n-1)) - 4``, and a run of head c > 0 is a left-edge run when ``start <=
  max(s_(c-1)(n), s_(c-1)(n-1)) + 3``. The positions come from the L entries,
  and the first line stands in for the line before it. A run that touches
  both edges is reported on both sides.

Seam slots
  Slots are given out once every run of the line has been connected. The
  seam-edge runs are then visited in column order, each with the root of its
  fragment. A root that is neither a seam fragment nor marked takes the
  lowest free slot of 64 and gets a ``NewSeam``. A slot freed on
  line n, by a close or by absorption into another seam fragment, can be
  taken again three lines later. The lines are counted as the labeler takes
  them, because the line numbers start again after a pixel reset. A root that finds no slot is marked, sets
  ``merge_overflow`` in its sums, counts in ``SLOT_OVERFLOWS`` and never asks
  again. Edge runs are sent only for seam roots, and they name the root.

Unions
  Unions are made while the runs are connected, before any slot of the line
  is given out, so a fragment that gets its slot at the end of line n is
  interior in the unions of line n. When a seam fragment and an interior
  fragment meet, the seam fragment survives, and the interior sums travel to
  the merger in the next flush without a UNION event. A UNION event is sent
  only when both fragments are seam fragments, and the absorbed one's slot is
  freed. The mark of a fragment without a slot passes to the survivor.

Sums and flags
  A run adds its length, columns, line, isum, csum and its head bit. Every
  fragment with a run on a line marked overflow gets ``run_overflow``.

Interior fragments
  A closing interior fragment with a non-zero area is sent as a record. At
  the end of line n an interior fragment whose first line is n - 4095 or
  earlier is sent as a clipped record with last line n and goes on with empty
  sums. The empty sums keep the polarity and ``merge_overflow``.

Flushes
  Every seam fragment that owns a run of line n is flushed at the end of line
  n, and its sums are emptied. The first flush carries everything the
  fragment gathered while it was interior. The emptied sums of a marked seam
  fragment keep ``merge_overflow``, so every flush of it carries the flag.

Resets
  ``Labeler.step(head_line, flushing=True)`` ends a line for a pixel reset's
  flush entry (specification, section Records across a domain reset). It
  takes the seam positions of the line before, and every fragment that it
  flushes, closes or cuts carries ``reset_cut``. ``flush_line=True`` marks the
  flush line, whose line statistics then carry ``reset_cut`` as the merger's
  line-end entry does. ``BlobPipeline.flush(cut_line, ...)`` ends each
  labeler's own lines up to R (``cut_line``) and the flush line, and merges
  them in line order. After the flush line a labeler expects line 0.
  ``Labeler.number(line)`` takes a line-number entry, so the labeler expects
  that line and marks the fragments that start on it. A labeler built with
  ``after_reset`` marks the fragments of the first line that it is given.

Merger
------

The merger follows the specification, section Blob merger, steps 1 to 7, once
every labeler has delivered line n:

1. Every ``NewSeam`` gets a blob with an open count of 1.
2. Every ``Flush`` is added to its fragment's blob.
3. For each seam, the right-edge runs of head c and the left-edge runs of head
   c + 1 are compared for lines n and n, n and n - 1, and n - 1 and n. Runs
   that touch unite their blobs.
4. Every ``Union`` unites the two blobs and lowers the open count by one.
5. Every ``Close`` lowers the open count. A blob that reaches zero is sent
   as a record unless its area is zero.
6. Every open blob whose first line is n - 4095 or earlier is sent as a
   clipped record with last line n and goes on with empty sums that keep
   only the polarity.
7. The labelers' interior records follow.

A union adds the sums, takes the smaller x_min and first line and the larger
x_max and last line, and ORs heads and flags. A ``Close`` with ``reset_cut``
marks its blob. Every record sent while line n is handled has close line n,
which the directed tests check, so the close-line order of the specification,
section Blob merger, holds within each line numbering. The lines of a flush
keep this too.

A fragment's blob entry is kept for one line after it closes or is absorbed,
as the specification asks. The contacts of line n + 1 still read the edge runs
of line n.

Statistics
----------

=====================  =============================================================
Figure                 Meaning
=====================  =============================================================
``labels``             Per labeler, fragments that own a run of the line plus those
                       closed or absorbed on this line or the two before
``slots``              Per labeler, slots held or waiting to be free again
``blobs``              Open blobs after step 1, the most the merger holds in the line
``peak_labels``        Largest ``labels`` of each labeler
``slot_overflows``     Fragments that found no slot, as ``SLOT_OVERFLOWS``
=====================  =============================================================

The label figure counts one label per fragment and keeps it for two lines
after its close or absorption. An RTL that frees labels no later than that
reads a ``PEAK_LABELS`` at or below it, so you should compare the two only as
a bound.

Run files
---------

A run file holds one head's run FIFO entries in order, one entry a line, in
decimal. Four files (``runs0.txt`` to ``runs3.txt``) make one case, and every
file carries the same line numbers.

=====  ==============================================  ========================================
Kind   Fields                                          Meaning
=====  ==============================================  ========================================
R      ``pol start end isum csum``                     A run
L      ``line blank overflow seam_left seam_right``    End of line, blank and overflow as 0 or 1
=====  ==============================================  ========================================

Sketches
--------

The directed cases in ``tests/cases/labeler`` are sketches. A sketch draws
defects in stitched columns, and the run encoder of the specification,
section Stitched columns and owned spans, cuts them into runs at the seams,
keeps 512 runs a line per head and marks the overflow. A column is a number,
or ``s0``, ``s1``, ``s2`` or ``w`` (the frame width) with an optional shift
such as ``s1-2``, taken at the first line of its directive. Pixel values and
contrasts follow a fixed pattern in line and column, so a pixel that lands in
the wrong record changes the sums.

=========================================================  ======================================================
Directive                                                  Effect
=========================================================  ======================================================
``lines FIRST LAST``                                       Lines of the case
``offsets LINE O0 O1 O2``                                  Applied offsets from LINE on, each moving by at most
                                                           one a line
``rect POL FIRST LAST X0 X1``                              Filled rectangle, POL is ``dark`` or ``bright``
``comb POL FIRST LAST STEP X0 COUNT PITCH [W [SHIFT]]``    COUNT runs of width W every PITCH columns on every
                                                           STEP-th line, moved SHIFT columns per step
``mask LINE COLUMN``                                       Rows that follow: ``.`` none, ``d`` dark, ``b`` bright
``repeat COUNT LINE_STEP COLUMN_STEP``                     Draws the next directive COUNT times, shifted
``blank HEAD FIRST LAST``                                  The head sends blank lines
``expect records N [FIELD=VALUE ...]``                     N records match every given field of ``Record``
``expect reference``                                       Records equal the flood-fill reference
``expect peak_labels N``                                   No labeler has more than N labels in use
``expect peak_slots N``                                    No labeler has more than N slots in use
``expect peak_blobs N``                                    The merger never holds more than N blobs
``expect slot_overflows N``                                N fragments found no slot
=========================================================  ======================================================

Every directed test also checks that the record areas add up to the run
area.

======================================  ===========================================================
Case                                    Expected outcome
======================================  ===========================================================
``u_shape_two_seams``                   Arms on seams 0-1 and 1-2 joined in head 1: one record,
                                        heads 0 to 2
``label_reuse_seam``                    A blob open to line 300 after its head 0 side closed on
                                        line 120, with 88 short seam defects: 89 records, as the
                                        reference
``diagonal_scratch_busy_line``          Diagonal and zigzag contacts across seam 1-2 next to
                                        512-run lines: one record of area 4 for each diagonal
``seam_step_diagonal``                  Diagonal contacts while seam 0-1 steps and drifts: one
                                        record each
``long_streak_absorbed_specks``         9,000-line interior streak absorbing 100 specks every
                                        third line: clipped records at the cuts, 201 labels
``back_to_back_full_lines``             512 runs at the end of line 10 and 512 at the start of
                                        line 11 on every head: 4,096 records of area 1
``seam_scratch_specks``                 4,000-line scratch on seam 0-1 touched by head 1 specks
                                        every second line: one record, two slots
``seam_specks_absorbed``                Seam specks absorbed by labeler unions every fourth line:
                                        one record
``seam_streak_cuts``                    8,300-line streak across seam 0-1: clipped records at
                                        lines 4,095 and 8,191, both sides in each
``seam_streak_cuts_staggered``          The same with the sides starting and ending on different
                                        lines
``slot_exhaustion``                     70 seam fragments open at once: 6 records with
                                        ``merge_overflow``, and a head 0 pixel left unmerged
``seam_slots_full_union``               All 64 slots of head 2 held while fragments at its
                                        left edge join a seam fragment within the line, a
                                        freed slot taken by a later edge run, two refusals:
                                        71 records, two with ``merge_overflow``
``seam_overflow_across_cut``            A streak across seam 1-2 that absorbs a refused
                                        fragment: both of its records carry
                                        ``merge_overflow``, the one after the cut too
``cut_at_run_limit``                    An interior streak cut at 4,096 lines on a line at the
                                        run limit: the clipped record carries ``run_overflow``
                                        and the part after the cut does not
``cut_after_run_limit``                 The same with the run limit on the line before the cut,
                                        and the part after the cut closing ten lines later
``accumulators_full``                   512 streaks of three lines on heads 0 and 3, twice:
                                        2,048 records of area 3, as the reference
``contacts_between_lines``              Contacts of n with n - 1 both ways, a near miss, and a
                                        same-line contact
``union_and_close_same_line``           A labeler union on the line where both partners close:
                                        one record
``polarity_never_merge``                Touching dark and bright defects: six records
``four_heads``                          A bar across the frame and a staircase over three seams
``blank_head``                          Head 2 blank for two lines under a streak across seam 1-2:
                                        one record
======================================  ===========================================================

Reference check
---------------

``reference_cc.py`` paints every run into a stitched mask of its polarity,
labels the mask with an 8-connected flood fill and builds one record per
component. It shares no code with the labeler or the merger. It can only
check a case that has no run overflow, no ``merge_overflow`` and no clipped
record, and whose last line is empty. ``random_case(seed)`` draws dense
defects around the three seams and in one window per head, with drifting
offsets and a few blank heads. The test checks 300 seeded webs of 32 lines.

Datagrams
---------

``datagram.py`` packs and unpacks the stream and control datagrams of the
interface page, section Stream datagrams and Control datagrams. Thumbnail
rows follow their header as raw bytes, ``width`` bytes a row, padded with
zeros to a whole entry, and carry no type byte. ``unpack`` refuses a wrong
magic, version, type, count or length with ``ValueError``.
