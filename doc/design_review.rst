Design review
=============

The plan was reviewed against the requirements before any design work, by
reading only and working concrete cases through it. The plan's first review
gave twelve findings, a second reading of the plan added six cases, the
reference model and the unit testbenches found seven more while the design
was built, the closure work added the rows C1 to C11, the review of three
later design changes added C12 to C15, the review of the records across a
domain reset and of the correlator ring in LUT RAM added C16 to C23, and the
review of the middle band, the static placer and the route watcher added C24
to C30, C31 closed an open row, and the full-length run added C32. Each row
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Rows that are still open are listed last.

In the test column a name in code type is a test that the documentation check
(``make docs``) finds in the repository. ``labeler/...``, ``webs/...`` and
``host_protocol/...`` are cases under ``tests/cases/``, ``test_*.py`` are the
model tests under ``model/tests/``, a bare name is a case or scenario of the
named testbench, and ``runs/...`` is a run record. The web cases run through
the reference model in the full-web run (``runs/model_full_web.md``), which is
outside CI, while ``make model-tests`` only loads them. The labeler cases run
through the model in ``test_merger.py::test_directed_case`` and on the RTL in
the label unit testbench (``tests/units/label/run.sh``). Every other named
test runs in ``make test`` unless its row says that it runs outside CI.

Findings of the plan's first review
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A U-shaped blob has one arm on seam 0-1 and one on seam 1-2, and line
       140 joins them inside head 1. The merger never hears of the join, so
       it waits for ever or emits records of 4,800 and 320 pixels instead of
       one of 5,120.
     - critical
     - The labeler reports every union of two seam fragments to the merger
       ahead of the line's closes.
     - ``labeler/u_shape_two_seams`` in the model and the label unit
       testbench, and ``webs/seam_u_shape``.
   * - 2
     - A seam fragment closes at line 120 while its blob stays open to line
       300. Its label is reused at line 160 by an unrelated seam defect, and
       the merger joins the two.
     - critical
     - The merger keeps its own blob entries and drops a fragment's entry one
       line after its close. A seam label is reused only from the third line
       after its close, and a labeler waits for the merger to finish the line
       before.
     - ``labeler/label_reuse_seam`` in the model and the label unit
       testbench, ``webs/seam_label_reuse``.
   * - 3
     - A diagonal scratch crosses seam 1-2 (head 1 at line 200, head 2 at
       line 201) while head 2's line holds 512 runs. Labeler 1 closes its
       fragment before labeler 2 reports the contact, and two records of area
       2 leave instead of one of area 4.
     - critical
     - The merger works line by line after all four labelers: contacts of
       lines n and n-1, then unions, then closes.
     - ``labeler/diagonal_scratch_busy_line`` in the model and the label unit
       testbench, ``webs/seam_diagonal_full_line``.
   * - 4
     - The seam moves from s to s-1 between two lines. Head 0's run ends at
       s-2 and head 1's next run starts at s-1, so they touch diagonally, but
       head 0's fragment closes as interior and two records leave.
     - critical
     - A run is a seam-edge run when it lies within three columns of the seam
       position on its line or the line before (see finding A).
     - ``labeler/seam_step_diagonal``, ``labeler/seam_two_fast_step``,
       ``webs/seam_drift_steps``, random masks against the flood fill in
       ``test_reference.py``, and the random webs of
       ``tests/units/label/run.sh``.
   * - 5
     - A streak longer than 4,096 lines absorbs 100 specks every three lines.
       Absorbed labels are held until the streak closes, so a table of about
       512 labels is full after 18 lines.
     - critical
     - Absorbed labels are freed two lines after the union, and blobs are cut
       into clipped records at 4,096 lines.
     - ``labeler/long_streak_absorbed_specks`` in the model (peak labels
       reported), ``webs/long_straddling_streak``. The RTL runs the case only
       with ``tests/units/label/run.sh --long``, which is outside CI.
   * - 6
     - With all three offsets at +16 head 3's last pixel lands on column
       15,663, inside the line metadata. At -16 the line ends at 15,567 and
       stale pixels of line L-4096 show in thumbnails.
     - major
     - The frame is 15,568 to 15,664 columns wide, the metadata starts at
       column 15,664, and columns past the frame are written as zeros.
     - ``webs/offsets_plus16``, ``webs/offsets_minus16``,
       ``test_pixel.py::test_geometry_at_plus16``,
       ``test_pixel.py::test_geometry_at_minus16``, ``test_history.py``, and
       the memory unit testbench (``tests/units/memory/run.sh``), which
       compares the history rows at both extremes byte for byte with the
       model. The top-level run has no SDRAM model (row O6).
   * - 7
     - A 7.5% lamp step or a darker roll makes every pixel a defect. A fully
       masked background never moves, one endless blob forms and no record
       is sent.
     - major
     - Defect pixels pull the background at a slower rate, always by at least
       one step, and blobs are cut at 4,096 lines.
     - ``webs/brightness_step`` (records resume, see the full-web run),
       ``test_pixel.py::test_classify_and_pull`` and
       ``test_pixel.py::test_background_moves_at_least_one_step``.
   * - 8
     - A speckle burst closes 2,048 blobs in one line. At about 120 records a
       line on the wire, record 781 and later leave 9 to 17 lines after
       their close.
     - major
     - Records carry their close line, a datagram leaves at every line end,
       and a record still waiting seven lines after its close is dropped and
       counted. The budgets page states the burst limit.
     - ``webs/burst_2048_closes`` in the model, and ``burst_2048`` of the host
       unit testbench (``tests/units/host/run.sh``), in which every sent
       record is within its close line plus 7 and the rest are counted. See
       also finding F.
   * - 9
     - Line n-1 holds 512 runs in its last 1,024 pixels and line n 512 in its
       first 1,024. At 4.9 label clocks a run the run FIFO peaks at 708
       entries, over a 512-entry FIFO.
     - major
     - The run FIFO holds 1,024 runs.
     - ``labeler/back_to_back_full_lines``, the worst-line runs
       ``worst_line_unions`` and ``worst_line_closes`` of the label unit
       testbench, and ``webs/burst_back_to_back``, which the pixel unit
       testbench runs only with ``tests/units/pixel/run.sh --long``, outside
       CI.
   * - 10
     - PLL UL loses lock and the pixel and label domains return to default
       thresholds and gains, but the host keeps its session and never learns.
       A delayed duplicate of request 0 runs after a memory reset.
     - major
     - A session number that is reset only at power-on advances on every
       domain reset, and every request carries it.
     - ``model/murphi/host_protocol.m`` with ``make model`` (outside CI,
       ``runs/model_check.md``), its counterexample
       ``host_protocol/reset_keeps_session.json`` replayed by the host unit
       testbench, ``reset_advances_session_memory`` and
       ``overlapping_resets`` of that testbench, and the label, link and
       phy_rx resets of ``make top-short``. The pixel and memory resets at
       the top level are row O5.
   * - 11
     - Separate command and address buses need 112 SDRAM pins, and device B
       with the Ethernet needs 73 pins of the 72 in banks 1 and 2.
     - major
     - One command and address bus for both devices (93 pins), and the
       Ethernet alone in bank 2.
     - ``tests/pins/test_pinplan.py`` against the Trellis database, and
       ``runs/pin_feasibility.md``.
   * - 12
     - Second moments with 32-bit line numbers widen each label word by
       about 344 bits (150%) and need about 68 more EBR, 222 of the device's
       208.
     - major
     - Moments are taken about each blob's first run with blobs cut at
       4,096 lines, the labeler forms the per-run terms, and the budgets page
       derives their cost now.
     - No test can show it before the later release. The budgets page derives
       the widths, EBR and LUTs in its second-moment section, and place and
       route of the later release will check them.

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A scratch along seam 0-1 collects a one-pixel speck every second line
       for 4,000 lines. Each speck's label is held until the whole blob ends,
       the free list empties and the labeler and merger hang.
     - critical
     - Seam fragments hand their sums to the merger's blob entry every line,
       and a closed seam fragment's label is free from the third line after
       its close, whatever its blob does.
     - ``labeler/seam_scratch_specks`` (slots and labels in use stay bounded)
       in the model and the label unit testbench.
   * - S2
     - On a plain web or with a head unplugged every correlation sum is noise
       or zero, and the correlator jumps the offset by many columns.
     - major
     - A window updates the offset and gain only if both heads were live for
       all its lines and the peak passes the energy and margin tests. The
       applied offset moves one column per line.
     - ``test_correlator.py::test_plain_web_is_not_accepted``,
       ``webs/plain_web_hold_short`` in
       ``correlator_hold`` of the pixel unit testbench, and
       ``webs/plain_web_hold`` and ``webs/head_unplugged``, which the pixel
       unit testbench runs only with ``tests/units/pixel/run.sh --long``.
   * - S3
     - Lanes aligned one by one on a constant training word lock one word
       apart, so every word mixes two words and retraining repeats it.
     - critical
     - The clock lane fixes the word boundary, and each data lane is placed
       within three bits of it, with a one-word delay where that crosses a
       slice boundary.
     - The sweep of the link unit testbench (``tests/units/link/run.sh``):
       every bit position, sub-bit phases, and a lane a whole bit late or
       early.
   * - S4
     - A streak straddling a seam is cut at 4,096 lines on both sides, but the
       merger's contact between the old and new fragments joins them again, so
       no record leaves while it lasts.
     - critical
     - The merger cuts whole seam blobs itself. Seam fragments are never cut
       by the labeler, so the two sides can never be cut on different lines.
     - ``labeler/seam_streak_cuts`` and ``labeler/seam_streak_cuts_staggered``
       in the model and the label unit testbench,
       ``webs/long_straddling_streak``.
   * - S5
     - After a host restart a standby host opens a session, which returns the
       same pair, and a delayed write of the failed host is executed in its
       place.
     - major
     - Every OPEN advances the session and discards the kept response, and the
       host's nonce is echoed.
     - The Murphi variant finds the counterexample, kept as
       ``host_protocol/open_keeps_session.json``, and
       ``murphi_open_keeps_session`` of the host unit testbench replays it.
   * - S6
     - A record goes out with its thumbnail flag clear, and the thumbnail is
       dropped later, so the host waits for a thumbnail that never comes.
     - major
     - The flag is gone from the record. A thumbnail-dropped entry with the
       blob number is sent when the drop happens.
     - ``queue_full``, ``records_close`` and ``long_blob`` of the memory unit
       testbench check the entry from the cutter, and ``thumbnail_count`` of
       the host unit testbench checks that it reaches a datagram. The path
       end to end is row O6.

Findings while building
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A
     - All three applied offsets step on one line, so seam 2 moves by three
       columns, and the first seam-edge margins (three and two columns) miss a
       diagonal contact.
     - critical
     - The margins are four columns on the right edge and three on the left.
     - ``labeler/seam_two_fast_step`` and the random webs of
       ``test_reference.py`` with three-column moves against the flood fill.
   * - B
     - The background's floor shift never rises for a difference below
       2 to the power of the rate, so a faint bright defect is never absorbed
       and never ends.
     - major
     - A positive difference always moves the background by at least one
       step.
     - ``test_pixel.py::test_background_moves_at_least_one_step``. The pixel
       unit testbench caught the RTL without it.
   * - C
     - A head blank on line 0 never loads its background, and a head that
       returns after a loss keeps a stale one.
     - major
     - A head's first non-blank line after a reset or a blank line reloads its
       background.
     - ``head_blank`` of the pixel unit testbench on ``webs/head_blank_reload``,
       which caught the RTL without it, and ``test_pixel.py``.
   * - D
     - A seam fragment absorbed on line n still has a seam-edge run that the
       contacts of line n + 1 read, after the merger has forgotten it.
     - major
     - The merger keeps a fragment's entry until the end of the following
       line.
     - ``labeler/contacts_between_lines`` and the random masks of
       ``test_reference.py``.
   * - E
     - The sequence number wraps after 65,535, so a late copy of sequence 0
       can run twice in one session.
     - major
     - The expected sequence stops at 65,536 and every later COMMAND of the
       session is refused.
     - The Murphi variant, kept as ``host_protocol/sequence_wraps.json``, and
       ``murphi_sequence_wraps_trace`` of the host unit testbench, which
       replays it. The full run of 65,536 sequences, ``murphi_sequence_wraps``,
       runs only with ``tests/units/host/run.sh --long``, outside CI.
   * - F
     - A burst of closes fills the record FIFO, the merger waits for room,
       the labelers wait for the merger and the run FIFOs overflow, so the
       host interface stalls the labelers.
     - major
     - The merger never waits. It writes a record only while two entries are
       free and counts the others on the next line-end entry, which the host
       adds to ``records_dropped`` and to the blob number.
     - The label unit testbench with the record FIFO held full on
       ``labeler/back_to_back_full_lines``, ``labeler/slot_exhaustion`` and
       ``labeler/diagonal_scratch_busy_line``, where the missing records must
       equal the counted drops, and ``checker_drop_miscounted``, which shows
       that the comparison fails on a wrong count.
   * - G
     - A line of exactly 512 single runs loses its last run, because the
       staging RAM's room flag kept one of its 512 entries spare.
     - minor
     - The room flag counts the write of the same clock.
     - ``run_overflow`` of the pixel unit testbench on
       ``webs/run_overflow_short``.

Findings of the closure work
----------------------------

These rows come from the faults that the README listed while the design was
closed, and from the review of the changes made because the full design did
not route. Rows C12 to C15 come from the review of the domain
reset trees, the labeler's bound on accumulators and the form and budget of
the second moments, and rows C16 to C23 from the review of the records across
a domain reset, before their RTL was written. The correlator ring in LUT RAM
gave no row. Rows C24 to C30 come from the review of the middle band, the
static placer and the route watcher. Row C31 was open as O7 until its fix
landed. A test that is still to be written is named in plain text.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The line number crosses to the memory domain in Gray code. A pixel
       domain reset or a skip of missed lines makes it jump, and a memory
       clock can sample a wrong value (22 to 89 wrong samples a case with
       skewed synchronizer bits).
     - major
     - The line number crosses in a toggle handshake that no reset touches.
       The dropped-record count rides in the record FIFO's line-end entry
       and needs no synchronizer. The clock plan lists 13 crossings.
     - ``tests/units/crossing/run.sh`` (0 wrong samples), and
       ``tests/cdc/test_cdc_check.py`` for the crossing check.
   * - C2
     - The register bridge cleared its held request or answer in the clock
       that a reset began while the level was still high, so the far side
       could take garbled fields (101 requests and 51 answers in 160 trials).
     - major
     - Each held word is cleared in reset only while its own level is low.
     - ``tests/units/crossing/run.sh``
   * - C3
     - A pixel domain reset returned the applied seam offsets to 0, so a seam
       could jump by up to 45 columns under the labelers' open fragments,
       past the 16 edge runs that the labeler keeps.
     - major
     - The applied offsets and targets keep their values through a pixel
       domain reset and start from 0 only at configuration.
     - ``reset_offsets`` in the pixel unit testbench, with the seam slew check
       over every capture.
   * - C4
     - A head that returns while sending lines cut the receiver's eye sweep at
       the line edges, and the receiver could lock with 62 ps of margin.
     - major
     - The sweep judges a point on training words only, needs six passing
       points and reads 64 training words ten taps either side of the centre
       before it locks.
     - The 20 returning-head runs of ``tests/units/link/run.sh +returning``
   * - C5
     - Thumbnails taken with the stream off or held at a memory reset were
       lost without an entry or a count, and a full cutter queue stretched a
       drop run over blob numbers that asked for no thumbnail.
     - minor
     - Every lost thumbnail is counted in ``THUMBNAILS_DROPPED``, which a
       memory reset no longer clears, and no entry names a blob that lost no
       thumbnail.
     - ``queue_gaps`` in the memory unit testbench, and
       ``stream_off_thumbnails`` in the host unit testbench
   * - C6
     - The first floorplan revision put the memory domain in columns 0 to 80,
       77% of them in the left half, against the rule that the SDRAM
       controller sits between the camera sides.
     - major
     - The merger and the SDRAM controller are held in a band of columns 55
       to 71 between the sides, and the flow checks that their centroids lie
       in the middle third.
     - ``scripts/floorplan_check.py``, run by ``scripts/pnr.sh`` after every
       placement (it fails on the fifth run's placement).
   * - C7
     - The floorplan revision claimed that its memory region keeps all 93
       SDRAM pins close, but 30 of their I/O registers lie outside it (bank 1
       at columns 83 to 116 and bank 7 at column 0), and a capture path from
       one of them took 2.51 ns against 0.99 ns.
     - minor
     - The floorplan page states which SDRAM pins lie outside the region. The
       routed runs report the worst memory-clock path at the I/O registers.
     - No test. A routed run of the whole design must show the paths; none
       has routed yet.
   * - C8
     - ``carry_ends.py`` freed a chain head's constant carry input whenever
       its first-half function was 0x000A, even where the head's other inputs
       let that half pass the carry in.
     - minor
     - The script evaluates the first half over every value of its signal
       inputs and stops unless the half never passes the carry in.
     - ``tests/synth/check_carry_map.py`` (``make carry-map``)
   * - C9
     - nextpnr gives block RAM and multiplier clocks one of global networks 0
       to 7 and served its own buffers for the four fabric-only clocks first,
       so the pixel clock got no network in every full run and was left
       unrouted while nextpnr reported success.
     - critical
     - The fabric-only clocks have DCCA buffers in the RTL, which nextpnr
       serves last, and every run checks its log for a promoted clock
       without a network.
     - ``scripts/global_check.py``, run by ``scripts/pnr.sh`` (it fails on
       the sixth run's logs)
   * - C10
     - Routing the domain resets on global networks (a proposal of the
       closure work) needs five more networks of 0 to 7, where none is free,
       and nextpnr counts the hop after the DCCA as 0 ns, so the release
       path would be neither routed nor timed.
     - major
     - The proposal was dropped. The resets stay on general routing.
     - No test. Nothing of the proposal was built.
   * - C11
     - A floorplan of five overlapping regions stopped HeAP in its first
       iteration for over an hour on six runs.
     - major
     - The regions do not overlap: left half, a band of columns 55 to 71 for
       the merger and the controller, and right half.
     - ``runs/pnr_seventh.md``
   * - C12
     - The left side PLL loses lock while heads 0 and 1 are in mid-line.
       The start-up sequence stops ECLKSYNCB and holds CLKDIVF in reset at
       the next slow-clock edge, which can come before any link edge after
       the link leaves rise, and a PLL whose outputs stop gives no edge at
       all. The trainer's ``locked`` register then stays high. The line
       aligner counts a head as starved only while its lock is low, so it
       waits for head 0's words, which the link FIFO now holds back, and
       delivers no line of any head until the side locks again. The reset
       tree page says that ``locked`` falls at the link side's first edge.
     - major
     - The lock level that crosses to the pixel domain is cleared by the
       receiver's leaf without a link clock edge (``locked`` and not the
       leaf, both registers of the link domain), or the aligner counts a
       head whose link FIFO shows its write side in reset as unlocked. The
       Link lock status row of the reset tree page covers a stopped clock.
     - ``webs/left_reference_stop`` in ``make resets``, which stops the
       left side's reference for 10 us in the middle of line 20. Heads 2
       and 3 deliver every line, heads 0 and 1 are flagged, their lines
       are counted as missed, and both train again. The run also checks
       that the side's lock level falls within 1 ns of PLL LL's lock, which
       fails without the leaf on the lock level.
   * - C13
     - An interior blob reaches its 4,096th line on line n, and head 0 hits
       the run limit on line n but not on line n-1. The model's clipped
       record has ``run_overflow`` set, because the fragment has a run on
       line n. The cut walk sent the cut record with the mark of its own
       line, but the labeler change moves the cut into the close walk and
       names only the mark of line n-1, so the record leaves without the
       flag. The same text writes the mark of line n-1 back with the cut.
       The cut walk wrote back an emptied word without a run limit mark, as
       the model keeps none after a cut, so the part after the cut would close later
       with a ``run_overflow`` that the model does not set.
     - major
     - A cut in the close walk sends the stored marks with the marks of
       lines n-1 and n, and writes back an emptied word without a run limit
       mark, as the cut walk did. The labeler design page says so in its
       section Accumulators for fragments of two lines.
     - ``labeler/cut_at_run_limit`` and ``labeler/cut_after_run_limit``, in
       the model and in ``tests/units/label/run.sh``. Each was seen to fail
       on the RTL with its half of the faulty design planted, and to pass on
       the fix.
   * - C14
     - The specification's second moments fold every open blob at the start
       of line n, before that line's FLUSH events, and the budgets page
       counts no merger clocks for it. Done as a pass over the 256 blob
       numbers at one a clock, the fold takes the measured closes case
       (line ends 2,406 clocks apart) to about 2,660 clocks, over the 2,500
       of a line, and the merger falls behind the labelers on every such
       line.
     - major
     - The merger folds each open blob in the scan of line n-1, which
       already visits every blob number once after the closes and cuts, and
       the budgets page derives the merger's line with the fold and the
       wider sums.
     - ``worst_line_closes`` of ``tests/units/label/run.sh`` once the
       moments are built, with line ends at most 2,500 clocks apart.
   * - C15
     - The budgets page gives the exact moments 30 EBR against a tenth of 7
       and 6,090 logic sites against 2,000, and concludes that logic is the
       limit and that no block RAM saving changes that. The EBR excess is
       the larger one (4.3 times the tenth against 3.0), and only EBR breaks
       the device (224 blocks of 208, while logic stays at 79%), so a
       release planned on a logic allowance would still not place. The
       tenth also takes the logic from before the labeler change and the
       EBR from after it.
     - minor
     - The budgets page states both limits, EBR first, and takes the tenth
       from one netlist, the first release with the labeler change.
     - No test. The budget derivation is reviewed again, and the later
       release's place and route must show the figures.
   * - C16
     - The host resets the pixel domain after configuration, before it
       enables the triggers. No labeler has taken a run or a line end, so the
       labelers drop the flush entry and no line-end entry with
       ``reset_cut`` is written. The record stream's flag, set while the
       pixel domain's reset status was high, is then never cleared. From
       then on every record asks for its thumbnail with the drop mark, and
       no record is judged late. The same happens on a second pixel reset
       before any line follows the first flush, and on a pixel and label
       reset together (PLL UL losing lock) when the pixel status falls after
       the record FIFO's reset has ended.
     - major
     - Every labeler ends the flush line R + 1 on every flush entry, also when
       it has taken nothing, and only the merger's line-end entry of the flush
       line carries ``reset_cut``, so each flush gives exactly one. The record
       stream's flag is set at the rise of the pixel domain's in-reset bit, and
       a record FIFO reset still clears it.
     - ``test_resets.py::test_flush_with_nothing_taken_ends_the_flush_line``
       and ``test_resets.py::test_second_flush_without_a_line_between``, the
       labeler case ``flush_nothing_taken``, and ``make resets``, which needs
       exactly one line-end entry with ``reset_cut`` for each flush and the
       record stream's flag to fall at it. To be written: the host unit case
       with the triggers off that then needs a late record dropped and a
       thumbnail cut.
   * - C17
     - In the flush of a pixel reset, labeler 3 still walks the 512 roots of
       its line in progress on the flush line (about 1,030 clocks), while the
       other three have ended their flush lines and the merger has finished
       the line before. A second pixel reset comes now, and the line lag lets
       labeler 0 take its flush entry. The labeler design lowers ``at_flush`` only when
       a flush is dropped, so labeler 3 still shows it, with ``taken`` set
       and a line in progress of the old numbering. Labeler 0 passes the
       barrier at once and ends every line from 0 up to that number, which
       the merger cannot match, and labeler 3 then waits at the barrier for
       labelers that have left it.
     - major
     - The barrier and its shared flags are removed (C23). A labeler's flush
       needs only its own line number and the R of its entry. A second pixel
       reset before the flush entry is written leaves one entry with the first
       R, and one after it gives a new entry whose R counts from 0.
     - ``test_resets.py::test_second_flush_without_a_line_between``, and the
       labeler cases ``flush_twice_closes``, in which a second flush entry
       follows while heads still walk 512 roots, and ``flush_nothing_taken``.
   * - C18
     - A label domain reset spans the line ends of lines 100 to 102 while a
       blob runs from line 50 to line 109. The run encoders drop the runs
       and keep the line ends, so the first line end that a labeler takes is
       that of line 100, which has no runs, and the mark of the first line
       falls on nothing. The model, started with ``after_reset`` at line 100,
       sends the blob as a record from line 103 with neither ``reset_cut``
       nor ``run_overflow``, although the reset cut it. A reset longer than
       the four-entry line end queue also drops whole lines, and the
       specification does not say where the labelers start then.
     - major
     - The run encoders drop every line that meets the label reset, as seen
       through one synchronizer that the four share, and write a line-number
       entry with the first line that they keep. The labeler marks every
       fragment with a run on that line. The specification states the start
       after any gap.
     - ``test_resets.py::test_label_reset_over_three_line_ends`` and
       ``test_resets.py::test_label_reset_marks_fragments_of_the_first_line``,
       the labeler case ``label_reset_streak``, the pixel cases ``label_reset``
       and ``label_then_pixel_reset``, and the label reset of ``make
       top-short``, compared record for record.
   * - C19
     - The budgets page says that the records of a flush are on the wire
       within eight line times of the end of the reset, which leaves three
       line times (100 us) from the end of the reset to the flush line's
       line-end entry. It derives no such figure, and its labeler and merger
       bounds (4,027 and 4,900 label clocks) add up to 119 us without a
       word on how far they overlap. The specification also says that the
       labelers are at most one line apart at the reset, which holds only
       while the merger finishes every line within a line time. The line lag
       allows two, and the model and the barrier take any distance.
     - minor
     - The budgets page derives 7,666 label clocks (3.1 line times) from the
       end of the reset to the flush line's line-end entry, with the merger's
       line in hand and the labelers working in its shadow, and gives the line
       lag as the bound on the distance between labelers. The specification
       defers to it.
     - ``flush_worst_line_closes`` of ``tests/units/label/run.sh``, which
       flushes with 512 roots open on every head and fails above 7,666 clocks.
       It measured 5,065.
   * - C20
     - A blob whose first line is F - 4095 has runs on line F, the line in
       progress at a pixel reset, and the labelers took them. Inside head 1
       the model's record is cut with ``clipped`` and without ``reset_cut``.
       Across seam 0-1, where head 0 took no run of line F, head 0's CLOSE
       marks the blob before the merger cuts it on the same line, and the
       model's record has both flags. The specification gives such a record
       ``clipped`` instead. The part after the cut is empty in both cases, so
       no record with the mark follows, and the host cannot tell that the
       reset ended the blob.
     - minor
     - Every FLUSH, CLOSE and RECORD event of a line that a flush entry ends
       carries ``reset_cut``, cuts included, so a record cut on such a line
       carries both flags, in the labeler and in the merger. The specification,
       the labeler design page and the model say so.
     - ``test_resets.py::test_cut_on_a_flush_line_inside_a_head`` and
       ``test_resets.py::test_cut_on_a_flush_line_across_a_seam``, and the
       labeler cases ``flush_cut_inside_head``, ``flush_cut_across_seam`` and
       ``flush_cut_one_side``.
   * - C21
     - A burst of closes at line R - 40 fills the thumbnail queue with
       windows that wait for the link, as they may for up to
       ``LINK_WAIT_LINES`` (256) lines. A pixel reset at line R drops every
       window that has not been read with reason 1. The model marks a window
       ``raced`` only if it became due in the eight lines before the reset
       and expects the others whole, so the comparison fails on windows that
       the device dropped as the specification asks.
     - minor
     - The specification leaves the outcome free for every window that became
       due within 264 lines of the reset (256 of link wait and the record's
       eight), and the model marks those windows ``raced``.
     - ``test_resets.py::test_thumbnails_before_a_reset``, and the windows of
       ``make resets``, checked with ``cut_before_reset``. To be written: a
       burst of closes 40 lines before the pixel reset.
   * - C22
     - A pixel reset closes 700 open specks at once. The record FIFO takes
       about 600 records and the merger counts the rest on the flush line's
       line-end entry, and which ones are dropped is free, because the order
       within a close line is free. The comparison for a pixel reset still
       needs every model record. A label reset that falls while the merger
       writes the 2,048 records of a line leaves records that were neither
       sent nor held in the record FIFO, but the comparison for a label reset
       needs the unsent records to be exactly those that the FIFO held.
     - minor
     - For each close line the records received and the drops counted on the
       line-end entries must add up to the model's count, and every record
       received must be a model record. At a label reset the model's records
       count up to the merger's last line-end entry before the reset, and the
       records of the line that it was writing may arrive or not. The top-level
       testbench page states the rule.
     - The label unit testbench counts records and drops per line end, and
       ``make resets`` and the label reset of ``make top-short`` compare per
       numbering and close line. To be written: a speck field open at a pixel
       reset, and a label reset during a line of 2,048 closes.
   * - C23
     - Labelers 0 and 1 are placed in the left half and 2 and 3 in the right
       half, with the merger band (columns 55 to 71) between them. Each
       labeler reads the other three labelers' shared registers (35 bits
       each) and forms F, the largest of four 32-bit line numbers, in the
       clock in which it sees all four ``at_flush``. That puts 140 nets
       across the band where the merger and the SDRAM controller are held,
       and a 32-bit compare behind a route across the die into the labeler's
       state, within one 13.3 ns label clock. The values are static by then,
       but nextpnr times every path in one clock.
     - minor
     - The barrier is removed. The flush entry carries R, which the run encoder
       keeps through its reset, and a line-number entry follows a label reset,
       so each labeler ends its own lines up to R and the flush line. No
       register is shared between labelers.
     - ``test_resets.py::test_each_labeler_ends_its_own_lines``,
       ``test_resets.py::test_lines_lost_in_the_run_fifo_end_empty`` and
       ``test_resets.py::test_labeler_without_a_line_number_ends_the_entry_lines``,
       and the labeler cases ``flush_partial_lines``, ``flush_lost_lines`` and
       ``flush_without_line_numbers``. No path crosses the die, so the routed
       runs have nothing to report.
   * - C24
     - The floorplan check judges the centroid of two heads' units together,
       so one head can sit on the wrong half and still pass. In the static
       placement without timing of the ninth run (the one pictured), link
       receiver 2 is at column 120 while pixel head 2 (column 31), run FIFO
       2 (column 7) and labeler 2 (column 19) are on the left half, and pixel
       head 0 is at column 80 between link receiver 0 (column 8) and labeler
       0 (column 40). Head 2's link FIFO data (29 bits at 100 MHz) crosses
       about 90 columns and head 0's crosses 72, and head 0's 78-bit run
       entries then return 40 columns. The check passes it with heads 2 and 3
       at column 66.4. The timing-driven static run also puts run FIFO 2 and
       labeler 2 at column 30 and passes at 71.4. The run record gives no
       output of the check.
     - major
     - The check now judges each unit of each head alone and fails when less
       than 90% of its cells lie on the head's own half, and the run records
       give its output. Side regions that the static placer legalises beside
       the band are not found yet, so every placement of the tenth runs fails
       the check (README known issue 1). Open for the regions.
     - ``tests/flow/test_floorplan_check.py`` (labeler 2 on the left half),
       ``runs/pnr_tenth.md``
   * - C25
     - The check matches the link receivers (``g_head``), the pixel heads and
       the labelers, but not the run FIFOs (``crossing.g_run``), the seam 0-1
       and 2-3 correlators or the link registers (``g_side``). The floorplan
       page says that the outer correlators join their side, yet nothing
       holds or checks them. In the pictured placement the seam 2-3
       correlator is at column 51 with 78% of its cells left of column 63,
       and in the timing-driven static run the seam 0-1 correlator is at
       column 84. Both runs pass.
     - major
     - The check judges the run FIFO of each head and the two outer
       correlators on their own. The link registers (``g_side``) are not yet
       judged, and the side regions are open as in C24.
     - ``tests/flow/test_floorplan_check.py`` (run FIFO 3 and the seam 0-1
       correlator on the wrong half)
   * - C26
     - ``make pnr`` and ``make seeds`` give ``scripts/pnr.sh`` a relative
       output folder, so nextpnr runs with ``--log build/pnr/nextpnr.log``.
       The route watcher searches for the absolute path of the log and never
       finds the process. It gives up after 120 s, long before the 11 minutes
       of placement end, and on a stall it prints ``stopping process None``
       and exits without a signal. A stand-in process with a relative
       ``--log`` kept running through a stalled log. The script ignores the
       watcher's exit status, so router2 runs on unwatched and nothing
       reports it.
     - major
     - The script makes the output folder absolute before any use, the
       watcher fails (exit 3) when it must stop and finds no process, and the
       script fails the run on any watcher exit other than 0 or 2.
     - ``tests/flow/test_route_watch.py`` (a stall with no process on the
       log). The relative path itself is not a case of the test.
   * - C27
     - The watcher reads only the count of overused wires. A router that
       holds 40 overused wires for 15 iterations while the total overuse
       falls from 60 to 28 is stopped at iteration 18, although it is still
       making progress.
     - minor
     - A new fewest count of overused wires or a new lowest total overuse
       restarts the patience.
     - ``tests/flow/test_route_watch.py`` (overused wires hold while the
       total overuse falls)
   * - C28
     - The static placer leaves constrained cells outside the middle band,
       and no check sees it. In the pictured placement 58 of the 13,910
       cells held by the region are outside columns 48 to 78, among them
       controller read data flip-flops at columns 80 to 89, merger cells at
       columns 40 to 47 and a merger DP16KD at column 80. The timing-driven
       static run has 43.
     - minor
     - The floorplan check counts the cells of each band unit outside
       columns 48 to 78 and fails on any. Why the static placer leaves them
       there is not known, so every run so far fails it. Open for the cause.
     - ``tests/flow/test_floorplan_check.py`` (one merger cell outside the
       band)
   * - C29
     - The band runs over every row, but every SDRAM pin is on row 0 or on
       column 0 above row 45. A controller with its centroid at column 63,
       row 90 meets the region and passes the check, which judges only the
       column, although its nearest SDRAM pin is then 90 rows away. Device
       A's bytes 0 to 2 are at least 48 columns from the band in any case.
     - minor
     - The check fails when the controller's centroid is below row 31. The
       region still spans every row, and no run has routed, so the pin path
       slack is not reported. Open for the region and the slack.
     - ``tests/flow/test_floorplan_check.py`` (SDRAM controller at the
       bottom of the band)
   * - C30
     - The floorplan script stops only when the whole region gets no cell.
       A renamed record FIFO or seam correlator instance leaves the merger's
       cells in the region, so that unit goes free without a message, and
       the floorplan check judges neither of them.
     - minor
     - The floorplan script counts the cells of each unit's pattern and stops
       the run, naming the unit, when one matches none.
     - No test of its own. A dry run of the script on the netlist of
       2bb6765 matched every pattern.
   * - C31
     - A register request made in the first or second memory clock after a
       memory reset, or in the first two or three after the destination's
       reset ends, completed with status 1 although the destination was out
       of reset (40 of 40 memory and 41 of 41 destination releases at each of
       the four bridges). The bridge read the destination as in reset until
       its synchronizer of the destination's reset had flushed. Once such a
       request was sent, a second fault showed: after a memory reset the
       bridge could raise a new level while the destination still served the
       access that the reset cut off, and the new request took the old answer
       with status 0.
     - minor
     - The bridge takes every request and answers status 1 only if its view
       of the destination's reset still reads in reset four clocks after the
       take. The destination side disarms when it takes a request, and an
       access whose level falls while it runs ends without an acknowledge.
       The clock plan (Register bridge resets) gives both first requests
       clock by clock.
     - ``memory_first`` and ``destination_first`` of ``tb_first_access`` in
       ``tests/units/crossing/run.sh``, with no listed miss, and the short
       memory reset case of ``tb_register_bridge``, which gave 20 to 37
       wrong answers in 1,600 trials before the second part of the fix.
   * - C32
     - In the double burst of line 3,042 of ``webs/full_web`` the record
       stream read nothing between two line ends. The merger wrote the line
       end of line 3,043 into the full record FIFO (512 entries), and it was
       lost. A lost line end that carried drops would leave
       ``RECORDS_DROPPED`` short.
     - major
     - A line end that finds the FIFO full is not written, and the merger
       keeps its drop count for the next line-end entry. The FIFO is full at
       a line end only when nothing was read since the line end before, so
       the skipped line wrote no record. The specification and the interface
       page allow a line without a line-end entry.
     - The no-room cases of ``tests/units/label/run.sh``
       (``back_to_back_full_lines_no_room``, ``random_3000_no_room`` and
       ``random_1000_no_room``), which fail on the merger that wrote every
       line end, with ``checker_carried_drops_lost`` and
       ``checker_skip_unmarked``. ``webs/burst_line_ends_full`` in
       ``make long``, outside CI. The 5,000-line run has not been repeated.

Open findings
-------------

These rows are open. Each states the case as the Known issues section of the
README does, and a row is closed when its fix and its test land.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O5
     - The top-level run resets the label, link_left, link_right and phy_rx
       domains in mid-traffic. The pixel and memory domain resets are not run
       at the top level in CI, and there an access in the very first clock
       after a release is made only by the line aligner and the receive frame
       FIFO's reader, because the other units are idle then and the register
       master reaches a bridge 25 to 33 clocks after a release.
     - major
     - Open for the top level. Every FIFO and bridge port gets its first
       access in the first clock after each release in the crossing port
       testbench, and the top-level FIFO monitors count the first-clock
       accesses of the units.
     - Open. Finding 10 needs these resets. ``tb_first_access`` of
       ``tests/units/crossing/run.sh`` covers the ports, and ``make resets``
       runs the pixel and memory resets outside CI.
   * - O6
     - The top-level run has no SDRAM model, so thumbnails are not compared
       with the model there. The memory and host unit testbenches check their
       bytes on each side of the thumbnail stream.
     - major
     - Open.
     - Open. Findings 6 and S6 need thumbnails end to end.
