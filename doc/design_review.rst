Design review
=============

The plan was reviewed against the requirements before design work by reading
it only, by working concrete cases through it. A second reading of the plan
added six cases, and the reference model and the unit testbenches found five
more while the design was built. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Test cases are named by
their file under ``tests/cases/``, model tests by their file under
``model/tests/``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A U-shaped blob has one arm on seam 0-1 and one on seam 1-2, joined
       inside head 1. The merger never hears of the join and emits two records
       or waits for ever.
     - critical
     - The labeler reports every union of two seam fragments to the merger
       ahead of the line's closes.
     - ``labeler/u_shape_two_seams``, ``webs/seam_u_shape`` and
       ``webs/ci_short`` in the model tests; the label unit testbench runs the
       labeler case on the RTL.
   * - 2
     - A seam fragment closes while its blob stays open, its label is reused
       by an unrelated seam defect, and the merger joins the two.
     - critical
     - The merger keeps its own blob entries and drops a fragment's entry one
       line after its close. A seam label is reused only from the third line
       after its close, and a labeler waits for the merger to finish the line
       before.
     - ``labeler/label_reuse_seam``, ``webs/seam_label_reuse``; label unit
       testbench.
   * - 3
     - A diagonal scratch crosses seam 1-2 while one head's line holds 512
       runs. One labeler closes its fragment before the other reports the
       contact, and two records of area 2 leave.
     - critical
     - The merger works line by line after all four labelers: contacts of
       lines n and n-1, then unions, then closes.
     - ``labeler/diagonal_scratch_busy_line``, ``webs/seam_diagonal_full_line``;
       label unit testbench.
   * - 4
     - The seam moves by one column between two lines and a diagonal contact
       across it is missed because neither run counts as seam-touching.
     - critical
     - A run is a seam-edge run when it lies within three columns of the seam
       position on its line or the line before (see own finding A).
     - ``labeler/seam_step_diagonal``, ``labeler/seam_two_fast_step``,
       ``webs/seam_drift_steps``; random masks against the flood fill in
       ``test_reference.py``.
   * - 5
     - A streak longer than the ring absorbs specks every few lines. Absorbed
       labels are held until it ends and the label table fills.
     - critical
     - Absorbed labels are freed two lines after the union, and blobs are cut
       into clipped records at 4,096 lines.
     - ``labeler/long_streak_absorbed_specks`` (peak labels reported),
       ``webs/long_straddling_streak``; label unit testbench with ``--long``.
   * - 6
     - With every offset at +16 the last pixel lands in the line metadata. At
       -16 stale pixels show in thumbnails.
     - major
     - The frame is 15,568 to 15,664 columns wide, the metadata starts at
       column 15,664, and columns past the frame are written as zeros.
     - ``webs/offsets_plus16``, ``webs/offsets_minus16`` and
       ``test_history.py`` in the model; the memory unit testbench compares
       the history writer's rows at both extremes byte for byte with the
       model (runs ``offsets_plus16`` and ``offsets_minus16``).
   * - 7
     - A lamp step or a darker roll makes every pixel a defect. A masked
       background never moves and one endless blob forms.
     - major
     - Defect pixels pull the background at a slower rate, always by at least
       one step, and blobs are cut at 4,096 lines.
     - ``webs/brightness_step`` (records resume, measured in the model run
       record), ``test_pixel.py`` background step tests; pixel unit testbench.
   * - 8
     - A speckle burst closes 2,048 blobs in one line and the later records
       leave up to 17 lines after their close.
     - major
     - Records carry their close line, a datagram leaves at every line end,
       and a record still waiting seven lines after its close is dropped and
       counted. The budgets page states the burst limit.
     - ``webs/burst_2048_closes`` in the model; the host unit testbench's
       burst of 2,048 records in one line (sent records within close line
       plus 7, the rest counted); see also finding F.
   * - 9
     - Two 512-run lines back to back, bunched at the end and the start, peak
       at 708 runs in a 512-entry run FIFO.
     - major
     - The run FIFO holds 1,024 runs.
     - ``labeler/back_to_back_full_lines``, ``webs/burst_back_to_back``; label
       unit testbench worst-line figures; pixel unit testbench ``--long``.
   * - 10
     - A pixel and label reset restores default settings but the host keeps
       its session, and a delayed duplicate request runs after a memory reset.
     - major
     - A session number reset only at power-on advances on every domain
       reset, and every request carries it.
     - Murphi model ``model/murphi/host_protocol.m`` and its variant
       ``reset_keeps_session``; host unit testbench; domain resets in the
       top-level testbench.
   * - 11
     - Separate command buses need 112 SDRAM pins, and device B with the
       Ethernet needs one pin more than banks 1 and 2 have.
     - major
     - One command and address bus for both devices (93 pins), and the
       Ethernet alone in bank 2.
     - ``tests/pins/test_pinplan.py`` against the Trellis database, and the
       pin feasibility run.
   * - 12
     - Second moments with 32-bit line numbers widen each label word by about
       150 percent and need 68 more EBR, more than the device has.
     - major
     - Moments are taken about each blob's first run with blobs cut at 4,096
       lines, and the budgets page derives their cost now.
     - The second-moment section of the budgets page.

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A scratch along seam 0-1 collects a one-pixel speck every second line
       for 4,000 lines. Each speck's label is held until the whole blob ends,
       the free list empties and the labeler and merger hang.
     - critical
     - Seam fragments hand their sums to the merger's blob entry every line,
       and a closed seam fragment's label is free from the third line after
       its close, whatever its blob does.
     - ``labeler/seam_scratch_specks`` (slots and labels in use stay bounded);
       label unit testbench.
   * - S2
     - On a plain web or with a head unplugged every correlation sum is noise
       or zero, and the correlator jumps the offset by many columns.
     - major
     - A window updates the offset and gain only if both heads were live for
       all its lines and the peak passes the energy and margin tests. The
       applied offset moves one column per line.
     - ``webs/plain_web_hold``, ``webs/plain_web_hold_short``,
       ``webs/head_unplugged``, ``test_correlator.py``; pixel unit testbench
       ``correlator_hold``.
   * - S3
     - Lanes aligned one by one on a constant training word lock one word
       apart, so every word mixes two words and retraining repeats it.
     - critical
     - The clock lane fixes the word boundary, and each data lane is placed
       within three bits of it, with a one-word delay where that crosses a
       slice boundary.
     - Link unit testbench: every bit position, sub-bit phases, and a lane a
       whole bit late or early. In a smoke run outside the repository's tests,
       forcing the word delay off made 4 of 20 wide-skew runs lock a word
       apart, and those runs failed.
   * - S4
     - A streak straddling a seam is cut at 4,096 lines on both sides, but the
       merger's contact between the old and new fragments joins them again, so
       no record leaves while it lasts.
     - critical
     - The merger cuts whole seam blobs itself. Seam fragments are never cut
       by the labeler, so the two sides can never be cut on different lines.
     - ``labeler/seam_streak_cuts``, ``labeler/seam_streak_cuts_staggered``,
       ``webs/long_straddling_streak``.
   * - S5
     - After a host restart a standby host opens a session, which returns the
       same pair, and a delayed write of the failed host is executed in its
       place.
     - major
     - Every OPEN advances the session and discards the kept response, and the
       host's nonce is echoed.
     - Murphi variant ``open_keeps_session`` finds the counterexample, kept as
       ``host_protocol/open_keeps_session.json``; the host unit testbench
       replays it.
   * - S6
     - A record goes out with its thumbnail flag clear, and the thumbnail is
       dropped later, so the host waits for a thumbnail that never comes.
     - major
     - The flag is gone from the record. A thumbnail-dropped entry with the
       blob number is sent when the drop happens.
     - Interface page, stream entry 0x02. The memory unit testbench checks
       the entry from the cutter (``queue_full``, ``records_close``,
       ``long_blob``), and the host unit testbench checks that it reaches a
       datagram. The top-level run has no SDRAM model, so the path is not
       tested end to end.

Findings while building
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - All three applied offsets step on one line, so seam 2 moves by three
       columns, and the first seam-edge margins (three and two columns) miss a
       diagonal contact.
     - critical
     - The margins are four columns on the right edge and three on the left.
     - ``labeler/seam_two_fast_step`` and 1,500 random webs with three-column
       moves against the flood fill.
   * - B
     - The background's floor shift never rises for a difference below
       ``2^rate``, so a faint bright defect is never absorbed and never ends.
     - major
     - A positive difference always moves the background by at least one
       step.
     - ``test_pixel.py::test_background_moves_at_least_one_step``; the pixel
       unit testbench caught the RTL without it.
   * - C
     - A head blank on line 0 never loads its background, and a head that
       returns after a loss keeps a stale one.
     - major
     - A head's first non-blank line after a reset or a blank line reloads its
       background.
     - ``webs/head_blank_reload`` in the pixel unit testbench, which caught the
       RTL without it; ``test_pixel.py``.
   * - D
     - A seam fragment absorbed on line n still has a seam-edge run that the
       contacts of line n + 1 read, after the merger has forgotten it.
     - major
     - The merger keeps a fragment's entry until the end of the following
       line.
     - ``labeler/contacts_between_lines`` and the random masks.
   * - E
     - The sequence number wraps after 65,535, so a late copy of sequence 0
       can run twice in one session.
     - major
     - The expected sequence stops at 65,536 and every later COMMAND of the
       session is refused.
     - Murphi variant ``sequence_wraps``, kept as
       ``host_protocol/sequence_wraps.json``; host unit testbench.
   * - F
     - A burst of closes fills the record FIFO, the merger waits for room,
       the labelers wait for the merger and the run FIFOs overflow, so the
       host interface stalls the labelers.
     - major
     - The merger never waits. It writes a record only while two entries are
       free and counts the others on the next line-end entry, which the host
       adds to ``records_dropped`` and to the blob number.
     - Label unit testbench with the record FIFO held full (missing records
       equal the counted drops); the planted copy that ignored
       ``record_full`` was caught.
   * - G
     - A line of exactly 512 single runs loses its last run, because the
       staging RAM's room flag kept one of its 512 entries spare.
     - minor
     - The room flag counts the write of the same clock.
     - Pixel unit testbench ``run_overflow`` (``webs/run_overflow_short``).
