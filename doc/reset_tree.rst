Reset tree
==========

Each domain reset leaves its ``reset_sync`` in the clock and reset block as one register, the
root, and reaches the logic through two levels of registered copies. The root drives a branch copy
for each floorplan region that holds logic of the domain, and one more for the units that the
floorplan leaves to the placer. Each branch drives the leaf copies of its units, one leaf for each
group of at most 256 loads. Only leaves drive logic, so every unit of a domain sits at the same
depth, and no reset net is longer than one unit's area or drives more than 256 pins. The limit
and the latency are the specification's (section Clock domains and resets).

Every copy is an instance of ``reset_copy``, a flip-flop that its parent sets asynchronously and
that loads 0 in every clock:

.. code-block:: systemverilog

   (* keep *) always_ff @(posedge clock or posedge parent)
     if (parent) copy <= 1'b1;
     else copy <= 1'b0;

A copy therefore follows its parent up at once and down one clock later. The units keep their
synchronous resets, and the leaf takes the place of the old domain reset at their ``reset``
input. A unit that needs more than one leaf takes a vector.

Copies
------

The branch copies and the status copies sit in ``clock_reset``. Each leaf is made in the module
that holds the unit that it serves, inside the generate block of its head or seam where there is
one, so that its name starts as the unit's does and the floorplan's region patterns take it with
the unit. The merger's two leaves and the SDRAM controller's leaf sit beside their units, and the
floorplan names them. Note that Yosys names the six leaves of the correlators' lane sums after
their branch (``clocks.g_pixel_branch[0].branch.copy_TRELLIS_FF_LSR`` and the like), because the
leaf's own wire loses its driver in synthesis, so the region patterns miss those six flip-flops
and the placer puts them. A status copy per domain, at leaf depth, feeds the domain's bit of
``DOMAIN_STATUS`` and the session counter.

The pins are those of each leaf net in the synthesized netlist of commit 0c01765, from
``make synth reset-loads``. The root drives only its branches, at most four (pixel), and a branch
drives at most 12 copies (the memory domain's free branch).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Domain
     - Branches
     - Leaves
     - Leaves, by branch, with their pins
   * - link_left
     - 1
     - 6
     - Receiver of head 0, two leaves: the search state (238), and the best window, the error
       history, the FIFO's write end and the lock level (225). Receiver of head 1, the same (240,
       226). Link registers with the bridge's destination side (16). Status
   * - link_right
     - 1
     - 6
     - As link_left, for heads 2 (239, 226) and 3 (239, 226)
   * - pixel
     - 4
     - 23
     - Left: head 0 (flat field, detector, link FIFO read end and run FIFO write end, 197), head 1
       (197), seam 0-1 correlator in three leaves (103, and 166 and 165 for the lane sums).
       Right: head 2 (197), head 3 (197), seam 2-3 correlator (103, 166, 165). Middle: seam 1-2
       correlator (103, 166, 165). Free: pixel registers in five leaves, the last with the bridge's
       destination side (225, 225, 212, 221, 171), line aligner with the lock synchroniser and the
       line number source (196), seam control (186), encoder and trigger (111), the four history
       packers with their FIFO write ends (216), status
   * - label
     - 3
     - 12
     - Left: labeler 0 (696) and its run FIFO read end (37), labeler 1 (718, 37). Right: labeler
       2 (715, 37), labeler 3 (718, 37). Middle: merger with the record FIFO write end (206),
       merger free lists and bank counters (179), label registers with the bridge's destination
       side (16), status
   * - memory
     - 2
     - 13
     - Middle: SDRAM controller with the record FIFO read end (106). Free: history writer with
       the history FIFO read ends (341), thumbnail cutter (148), memory registers with the
       status synchronisers of the clock block and the host (217), control protocol, Ethernet
       stacks, receive FIFO read end and line number (114), register master and router (21),
       bridges' memory sides in two leaves (24, 24), record stream in two leaves (104, and 160
       for its counters), board engines in two leaves (98, and 224 for the setup links), status
   * - phy_rx
     - 1
     - 2
     - RGMII receiver with the receive FIFO write end (24), status

That gives 12 branch copies and 62 leaves. Each leaf serves units of one region, and it reaches
units outside its own module, such as FIFO ends, through their reset ports. You split a unit into
more leaves, never into a deeper tree, when its loads grow past 256. The labelers' leaves and the
history writer's memory leaf are over the limit until those units are converted (see Registers
with a reset).

Keeping the copies
~~~~~~~~~~~~~~~~~~

The copies of one parent have the same inputs, so Yosys's ``opt_merge`` folds them into one
flip-flop unless the flip-flop cell carries ``keep``. The attribute has to stand on the
``always_ff`` process, which Yosys and ``read_slang`` pass on to the ``$adff`` cell and on to the
TRELLIS_FF. On the signal declaration it keeps only the wire, and the cells still merge. Yosys
also turns each copy's data input into the constant 0, which leaves the function as above. nextpnr
does not merge flip-flops.

``tests/reset_tree/run.sh`` synthesizes a probe of six domains with two branches of two leaves of
eight loads each (``tests/cases/reset_tree/copies.sv``), with the flow's own ``synth_ecp5`` steps
followed by a further ``opt_merge``, ``opt_dff`` and ``opt_clean``. With ``keep`` all 36 copies
remain, set asynchronously (SRMODE ASYNC, REGSET SET), and ``scripts/reset_loads.py --limit 8
--depth 2`` passes. Without it each domain keeps one branch and one leaf, the leaf drives all 32
loads, and the check fails:

.. code-block:: text

   reset_loads: pixel copy g_domain[2].g_branch[1].g_leaf[1].leaf_reset drives 32 pins, over 8
   reset_loads: FAILED: 6 reset nets over 8 pins

Two more variants move the loads of one pixel leaf onto its branch (``WRONG_DEPTH``) and onto the
domain reset (``ON_ROOT``), as a unit or a crossing end wired to the wrong copy would be. The
depth check must refuse both, and it does:

.. code-block:: text

   reset_tree: PASS wrong_depth, pixel g_domain[2].g_branch[0].branch_reset at depth 1 drives 8 pins that are not copies
   reset_tree: PASS on_root, pixel pixel_reset at depth 0 drives 8 pins that are not copies

Timing
------

The root, the branch copies and the leaves are all in the domain's clock. nextpnr times a slice's
LSR input as a register input in either reset mode, so the release through the copies is an
ordinary timed path of the domain. The root-to-branch nets run across the die but have at most
four loads, and a leaf net stays inside its unit.

Release is synchronous and exact. When the root falls after clock edge n, every branch falls after
edge n + 1 and every leaf after edge n + 2. Every unit of the domain acts for the first time at
edge n + 3, in the same clock. Counted from the fall of the synchroniser's input, that is the
fifth edge, or the sixth when the first stage resolves late.

Assertion stays asynchronous. The root is set at once by its input, and each copy at once by its
parent, so the leaves rise a few cell and net delays after the root without any clock edge. A unit
takes its leaf at its next edge. Units whose leaves rise on either side of an edge enter reset one
clock apart, so every unit of a domain is in reset from the second edge after the root rises. The
spread does not matter, because every unit is in reset before any leaf releases, and whatever two
units of one domain exchanged in that clock is cleared with them. A reset holds every leaf for at
least four edges once the clock runs, the two of the synchroniser and the two of the tree.

Loss of lock with a stopped clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take PLL UL losing lock, with its outputs stopped:

=====================================  ============================================================
Time                                   Event
=====================================  ============================================================
Lock falls                             ``pixel_sync`` and ``label_sync`` set their roots
A few nanoseconds later                Every branch, leaf and status copy of both domains is set
2 to 3 clocks of each far domain       The far ends of the link, run, history and record FIFOs
                                       see their far reset and block. ``DOMAIN_STATUS`` shows both
                                       domains in reset, the session advances, and the bridges
                                       answer accesses to pixel and label with status 1
Clock runs again, lock still low       Each unit takes its leaf at its first edge
Lock returns                           Roots fall two edges later, leaves two edges after that
=====================================  ============================================================

With synchronous assertion nothing in the stopped domains would change. The status bits would
show them running, the FIFOs would stay open on the far side, and an access that reached the
bridge of a stopped domain would wait for an acknowledge and for a reset that never come, since
the bridge's time-out counts destination clocks. The bus would hang, against the specification's
rule that an access to a domain in reset completes.

Crossings
---------

Two rules make every crossing of the clock plan safe with the tree:

* Each end of a crossing takes a leaf of its own domain, at the same depth as the logic behind it,
  so both enter reset within a clock of each other and leave it at the same edge.
* The reset flag that a crossing sends to the far side is the leaf that resets its own end. The
  flag then rises before that end clears its Gray pointer or drops its level, which is the order
  that the clock plan's FIFO and bridge analyses take.

The far side sees a flag through two flip-flops, so its window starts and ends two to three of its
clocks after the near leaf's. A transfer that it makes into the port in those first clocks is
dropped with everything the near end held, and it is blocked for longer than the near end at the
release. The windows therefore cover the reset of the logic behind every port. The edges below are
those of the domain being reset, with its root falling after edge n.

.. list-table::
   :header-rows: 1
   :widths: 18 20 31 31

   * - Crossing
     - Copies
     - First clock of the reset
     - Last clock of the reset
   * - Link FIFO per head
     - Write end: the receiver's second leaf (link). Read end: head leaf (pixel)
     - Link reset: the write end clears its pointer at its first edge and writes nothing more.
       The pixel side reads only words written before it, and is empty two to three pixel clocks
       later. Pixel reset: the aligner and read end stop at their first edge. Words the link
       side writes for two to three link clocks are dropped when it sees the flag
     - Both ends are held for five more of their clocks by ``write_hold`` and ``read_hold``
       after the leaf falls at edge n + 2, so the first word is written at edge n + 8 at the
       earliest and the FIFO is empty
   * - Link lock status
     - Link side: the receiver's second leaf. Pixel side: aligner leaf
     - The level that crosses is the trainer's ``locked`` gated by the receiver's leaf, so it
       falls a few cell delays after the root rises, with or without a link clock edge. It
       reaches the aligner two pixel clocks later, which excludes the head. A side whose PLL
       stops its outputs therefore never holds up the other side's heads
     - ``locked`` stays low until training completes, long after the release
   * - Run FIFO per head
     - Write end: head leaf (pixel). Read end: labeler leaf (label)
     - As the link FIFO. In a label reset the detector sees the FIFO full two to three pixel
       clocks later and drops its runs
     - As the link FIFO
   * - Label reset to run encoders
     - Source: merger leaf (label). Destination: none, the synchroniser in the pixel clock
     - The flag rises with the merger's leaf and reaches the four run encoders two to three pixel
       clocks later, so they drop the same lines
     - The flag falls at edge n + 2 with every label leaf, and the encoders write their
       line-number entries behind the release
   * - History FIFO per head section
     - Write end: history packer leaf (pixel). Read end: history writer leaf (memory)
     - As the link FIFO. In a memory reset the packer drops history lines
     - As the link FIFO
   * - Line number
     - Source: aligner leaf. Destination: none
     - ``line_now`` clears at the aligner's first edge, and the handshake sends 0 while the leaf
       is high. The memory side sees the old line, then 0
     - The aligner counts from edge n + 3 and the next transfer carries the new line. A memory
       reset leaves the handshake and the host's copy running
   * - Record FIFO
     - Write end: merger leaf (label). Read end: record stream leaf (memory)
     - As the link FIFO. In a memory reset the merger sees the FIFO full and drops records
     - As the link FIFO
   * - Receive frame FIFO
     - Write end: RGMII receiver leaf (phy_rx). Read end: control protocol leaf (memory)
     - As the link FIFO
     - As the link FIFO
   * - Register bus bridge
     - Memory side: bridge leaf. Destination side: destination registers' leaf
     - Destination reset: the destination side and its registers clear ``armed``, the
       acknowledge and ``valid`` at the same edge. The memory side sees
       ``destination_in_reset`` two to three clocks later and ends the access with status 1,
       unless the acknowledge arrived first. A request whose level has not yet risen gets it no
       earlier than the fifth clock after the take. Memory reset: the level falls at the first
       edge and the held fields stay put. The destination side finishes the access, drops its
       acknowledge when it sees the level low and arms again
     - Destination: ``armed`` rises at edge n + 3, and the memory side raises a level only after
       it has seen ``destination_in_reset`` low and ``armed`` high, when the registers have been
       out of reset for two to three clocks. Memory: a request taken in the first clock waits two
       clocks for the synchronizers, and longer if the destination side has not yet armed again
   * - Domain reset status
     - Status copy of each domain. Memory side: memory registers' leaf
     - The status copy rises with the leaves. The bit is set two to three memory clocks later,
       and its rising edge advances the session
     - The status copy falls at edge n + 2 with every leaf of its domain, so the bit never
       clears before the domain's registers are out of reset
   * - Encoder and trigger inputs
     - Trigger leaf (pixel)
     - Filters and decoder clear at the first edge
     - No far side, the first input is taken at edge n + 3
   * - PLL lock status
     - Memory registers' leaf (memory)
     - The synchroniser shows all PLLs unlocked during a memory reset
     - Live two memory clocks after the release
   * - Domain reset
     - Root, branches and leaves
     - The root is set by its input, and the copies follow it at once
     - Root after edge n, branches after edge n + 1, leaves after edge n + 2
   * - Side start-up sequence
     - Unchanged, ``link_sync`` releases the link root after the sequence
     - As the link domain
     - As the link domain

The first access after a release is served as the interface page states. A register access waits
in the bridge until the memory side has seen ``destination_in_reset`` low, which comes from the
same leaf as the destination's registers, so the access meets registers that have left reset and
completes with status 0. A FIFO passes its first word five of its own clocks after both its ends
are out of reset, at which point both pointers are zero. No port can be reached between the
release of the logic behind it and the release of its own end, because both use leaves of the same
depth.

Registers with a reset
----------------------

Only state that the specification resets gets a reset. The rules:

* Valid bits, handshake levels, state machines, pointers, counters, accumulators and timers keep
  their reset.
* Registers with a reset value in the register map keep it, and so do output pins whose level the
  specification fixes in reset (serial-out pairs, flash chip select, I2C lines, SDRAM command and
  clock enable).
* Synchronisers of levels, flags and Gray pointers keep it, so the FIFO and bridge analyses of the
  clock plan hold as written.
* Registers that are read only while a valid bit, level or state says that they are loaded lose
  it: pipeline payloads, the bridges' held requests and answers with their synchronisers, the
  data of register answers, shift registers of the serial engines, frame CRCs and checksums that
  are loaded at every frame start, and RAM output registers.
* A register whose own clear is true in every clock of a reset loses the reset term, because the
  reset lasts at least four edges. The correlators' products are cleared while ``tap_valid`` is
  low, and ``tap_valid`` keeps its reset.
* Registers that the RTL now writes only outside its reset branch are held through a reset, which
  Yosys builds from the reset as a clock enable (1,304 of the label reset's pins are such
  enables). They move to a process without a reset and stop loading the reset net. Their value
  after a reset was never defined, so nothing depends on it.
* Where a reset itself is the function, it stays: ``SESSION`` counts the rising edges of the
  memory reset, the line number handshake sends 0 from the pixel reset, and ``OFFSET_APPLIED``
  and ``OFFSET_TARGET`` are held through a pixel reset.

A register that loses its reset starts from its configuration value and keeps whatever it held
before a domain reset. It may reach a control output only through its valid bit. The four-state
Icarus run is the check, because there the register starts unknown.

In the RTL a process makes its updates first and applies its reset last, to the registers that
keep one:

.. code-block:: systemverilog

   always_ff @(posedge clock) begin
     if (load) begin
       payload <= incoming;
       valid <= 1'b1;
     end else if (unload) valid <= 1'b0;

     if (reset) valid <= 1'b0;
   end

A register that the process writes only among the updates then sees the reset neither on its
clear nor on its enable. It goes on loading during a reset, which is harmless because its valid
bit, level or state is held in reset at the same time. A unit that needs more than one leaf takes
its reset as a vector and applies each leaf to its own group of registers (``link_trainer``,
``pixel_registers``, ``overlap_correlator``, ``blob_merger`` and ``board_registers``).

Three units are not converted yet: ``blob_labeler``, ``history_writer`` and ``thumbnail_cutter``.
Each takes its leaf at its reset port, and its registers keep every reset term and every reset on
an enable that they had. The labelers' leaves and the history writer's memory leaf therefore drive
more than 256 pins and stand as listed misses of the load check (see below). Their rows in the
table at the end of this page give the figures that their conversion is expected to reach.

=================  ===========  ==============  ==========  ============  ==============
Domain             Pins now     Pins after      Flip-flops  Flip-flops    Flip-flops
                                (estimate)      now         keep          lose
=================  ===========  ==============  ==========  ============  ==============
link_left          996          884             1,354       1,180         174
link_right         996          884             1,354       1,180         174
pixel              4,150        2,876           7,245       4,500         2,745
label              3,513        1,734           6,115       2,851         3,264
memory             2,360        1,035           4,358       1,781         2,577
phy_rx             24           21              78          46            32
=================  ===========  ==============  ==========  ============  ==============

This table is the estimate that was made from the netlist of f7ae308 before the tree was built,
and Checking the tree below gives the measured figures. Pins now are those of each root net, and
the flip-flops are those that a domain reset reaches directly or through its clear, its enable, or
a LUT on its data input. The pixel registers keep
1,046 of their 1,081, because the register map gives the thresholds, gains, periods and counters a
reset value, and the correlators' lane sums keep 1,089. Those two are most of what the pixel
domain keeps.

Checking the tree
-----------------

``scripts/reset_loads.py NETLIST --limit 256 --depth 2`` lists every root and copy with its depth
and pins, the pins of each domain by unit and the flip-flops that each domain reset reaches
(``--registers`` adds them by file and register). It fails when a reset net drives more than the
limit, or when a net at another depth than 2 drives anything but copies. ``--listed FILE`` names
nets that are known to exceed the limit, each with its reason. Such a net is reported as a listed
miss and does not fail the check, but a listed net that is within the limit does, so the list
must shrink as units are converted. ``tests/reset_tree/listed_misses.txt`` lists the four
labelers' leaves and the history writer's memory leaf. A net off depth 2 is never listed.

``make reset-loads`` runs the check on ``build/synth/frame_grabber.json`` with the limit, the depth
and the list, and writes the tables to ``build/synth/reset_loads.txt``. It is part of the CI stage
``synth+reset-loads+pack``, between synthesis and pack, and takes about 5 s. On the netlist of
0c01765 it passes:

.. code-block:: text

   reset_loads: 6 domain resets, 74 copies, 2 levels
   reset_loads: 15248 flip-flops reached by a domain reset
   reset_loads: label copy label.head[1].labeler_leaf.copy drives 718 pins, over 256, listed miss: ...
   reset_loads: memory copy memory.writer_leaf.copy drives 341 pins, over 256, listed miss: ...
   reset_loads: every reset net within 256 pins except 5 listed misses
   reset_loads: every load at depth 2

The same netlist with the line aligner's leaf loads moved onto the pixel root, which puts the
line number source and the lock synchroniser on the root as a crossing end would be, fails:

.. code-block:: text

   reset_loads: pixel pixel_reset at depth 0 drives 196 pins that are not copies
   reset_loads: FAILED: 1 reset nets with loads off depth 2

On the synthesized netlist of f7ae308, before the tree, it failed with every domain reset at
depth 0 and five of them over the limit:

.. code-block:: text

   reset_loads: 6 domain resets, 0 copies, 0 levels
   reset_loads: 20504 flip-flops reached by a domain reset
   reset_loads: pixel root pixel_reset drives 4150 pins, over 256
   reset_loads: pixel pixel_reset at depth 0 drives 4150 pins that are not copies
   reset_loads: FAILED: 5 reset nets over 256 pins, 6 reset nets with loads off depth 2

Before and after, by domain, from ``scripts/reset_loads.py NETLIST --limit 256 --depth 2`` on
the netlists of f7ae308 and 0c01765. The pins before are those of the root, the only reset net
then. The pins after are those of every leaf of the domain, and the root drives only its branches.
The flip-flops are those that the domain reset reaches through a clear, an enable or a LUT on
their data input.

=================  ===========  ===========  ===========  ============  ============
Domain             Pins before  Leaf pins    Largest      Flip-flops    Flip-flops
                                after        leaf after   before        after
=================  ===========  ===========  ===========  ============  ============
link_left          996          946          240          1,354         1,196
link_right         996          947          239          1,354         1,197
pixel              4,150        3,854        225          7,245         5,111
label              3,513        3,397        718          6,115         5,230
memory             2,360        1,582        341          4,358         2,468
phy_rx             24           25           24           78            46
=================  ===========  ===========  ===========  ============  ============

The enables that the label reset reaches fell from 2,713 to 2,036 flip-flops, and those of the
pixel and memory resets from 1,247 and 1,378 to 498 and 424. Most of what remains in the label
domain is the labelers' (2,847 of the 3,397 pins), which are not converted, and most of the pixel
domain's pins are registers that keep their reset by rule: the register map's values and counters
and the correlators' lane sums. The total pins fell by much less than the estimate above, because
Yosys builds a kept reset as one LSR pin a flip-flop unless a local clear shares it.

The measured figures before the change come from that run on the synthesized netlist of f7ae308,
with ``--registers``, and from ``tests/reset_tree/run.sh``. The table of registers below applies
the rules above to each register that ``--registers`` lists there. That nextpnr times the LSR
paths of the copies is taken from its ECP5 timing model and has not been seen in a routed report,
and no place and route has been run with the tree.

Registers by unit
-----------------

Flip-flops that a domain reset reaches in the synthesized netlist of f7ae308, by the RTL file of
their register, with the number of flip-flops for registers of 32 or more. "Held only" registers
are written only outside the reset branch and reach the reset through their enable. A pulse
written as ``step_now <= line_start && !reset`` is cleared in every clock of a reset and is not
held, so it keeps its reset as a valid bit (seam control's ``step_now``, ``host_write`` and
``correlator_write``, the trigger's ``trigger_sent`` and the history writer's ``picked_valid``).
Units with no register that a reset reaches are left out.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 35 35

   * - Unit
     - Now
     - Keep
     - Keeps its reset
     - Loses its reset
   * - blob_labeler
     - 3,744
     - 1,444
     - line_cycles (128), slot_overflows (128), worst_line_cycles (128), peak_in_use (52), fresh_label (48), fresh_index (44), line_index (44), line_released (44), live_count (44), released_before (44), released_earlier (44), bright_count (40), cut_count (40), dark_count (40), list_count (40), previous_bright (40), previous_dark (40), previous_list_count (40), run_index (40), walk_final (40), walk_index (40), flush_count, slots_used, phase, word_evicted, word_hit, queue_count, queue_read, queue_write, r_hop, r_wait, spare_index_count, spare_label_count, a_valid, absorbed_push, absorbed_ready, c_valid, candidate_write, cut_write, event_valid, flush_push_sweep, free_index_push_resolver, free_index_push_walk, free_label_push_walk, i_valid, k_dirty, k_valid, line_allowed, line_count_ready, line_longer, list_write, m_valid, pending_write, performed_write, previous_overflow, r_valid, run_started, s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid, seam_push_resolver, seam_push_walk_late, seam_ready, walk_write_accumulator, worst_valid, x_valid
     - held only: queue_word (384), x_op (372), line_number (128), runs_data (94), spare_label (88), union_push_data (88), spare_index (80), i_token (72), absorbed_push_data (56), pending_data (56), performed_data (56), r_entry (56), line_in_use (52), candidate_data (44), k_label (44), pending_address (44), performed_address (44), r_address (44), seam_resolver_data (44), line_seam_left (42), line_seam_right (42), previous_seam_left (42), previous_seam_right (42), a_index (40), free_index_resolver_data (40), k_index (40), x_read_index (40), runs_address (36), candidate_index (34), r_slot, k_refused, k_seam, line_overflow, parity, r_current, r_finish, r_line_end, r_refused_late, r_touch, x_read
   * - overlap_correlator
     - 3,447
     - 1,440
     - lane_sum (1089), tap_valid (69), state (36), left_count (33), right_count (33), start_count, last_peak, head_ahead, head_index, target_value, column_pipe, valid_pipe, step_down, step_up, sum_pipe, dividing, job_ready, left_done, line_bank, line_blank, line_open, report_blank, report_window, right_done, shift_lanes, target_write, window_accepted, window_held, window_hold, window_open
     - product (858); held only: dividend (96), job_line (96), last_line (96), line_number (96), window_base (96), work_base (96), work_line (96), job_position (39), job_window (39), line_window (39), remainder (39), work_position (39), work_window (39), job_count, line_count, step, sum_step, work_count, visit, pass_base, divide_count, shift_step, count, pass, evaluate, fresh, in_sequence, job_bank, job_blank, line_in_bank, read_enable, stale, window_start, work_bank, work_blank, write_enable
   * - link_trainer
     - 2,116
     - 2,116
     - gaps (540), pass (140), tap (140), target (140), retrains (128), best_length (120), run_length (120), best_start (100), run_start (100), word_errors (64), best_slip (60), run_slip (60), slip (48), span (48), timer (48), since_error (36), good_words, qualified, delay_move, run_active, search_run, state, tap_index, clock_slip, search_slip, clock_failures, delay_load, load_mask, delay_down, locked, loss, lost, mixed_before, move_high, training
     - none
   * - sync_bits
     - 1,327
     - 655
     - read_gray_sync (278), write_gray_sync (278), domain_sync, read_reset_sync, write_reset_sync, acknowledge_sync, armed_sync, lock_sync, locked_sync, pll_sync, request_sync, destination_reset_sync, pin_sync, event_sync, i2c, in_reset_sync
     - request_fields_sync (326), answer_sync (272), line_sync (74)
   * - async_fifo
     - 1,136
     - 1,136
     - read_pointer_at_write (139), write_pointer_at_read (139), write_pointer (134), read_gray (132), read_pointer (132), write_gray (130), read_gray_next (94), read_pointer_next (94), read_hold (42), write_hold (42), fetch_pointer (40), head_valid, ahead_valid
     - none
   * - pixel_registers
     - 1,081
     - 1,046
     - missed_lines (128), overflow_lines (128), min_energy (96), windows_accepted (96), windows_held (96), gain_step (54), bright_threshold (48), dark_threshold (48), window_lines (39), coef_low (32), triggers_sent (32), triggers_suppressed (32), internal_period, trigger_min_period, filter_length, line_deadline, rate_defect, rate_normal, strobe_width, trigger_divider, gain_tolerance_shift, margin_shift, coef_index, seam_mode, coef_high, coef_write, gain_write, reload, target_host_write, reference_head, trigger_source, response.valid, trigger_enable
     - response (33); held only: access, answer
   * - blob_merger
     - 985
     - 264
     - edge_count (72), defer_count (56), line (32), node_fresh, drop_count, cut_first, node_address, fresh_blob, finished_lines, state, line_done, return_state, lookup, bank, defer_closing, find_step
     - held only: current (176), held_sums (149), joined (149), run_b (35), child_word, link_held, other_label, open_a, open_b, scan_index, b_id, c_id, join_a, join_child, mapped_blob, mapped_node, node_x, scan_parent, start_b, work_blob, defer_index, index_a, index_b, map_word, RAM output registers, rank_a, rank_b, current_head, pairing, seam, b_dead, b_due, b_node, b_retire, b_valid, c_dead, c_due, c_node, c_retire, c_root, c_valid, link_root, mapped_valid
   * - control_protocol
     - 671
     - 75
     - session_number (32), expected, state, fetch_remaining, request_done, capture, event_pending, fetch_start, fetched, kept_valid, operation_start, powered_up, reset_before, response_pending, session_advance
     - held only: header (192), operation (96), answer_extra (64), response_mac (48), operation_address (32), operation_data (32), response_ip (32), expected_previous, response_port, fetch_address, fetch_start_address, operation_base, response_length, kept_count, operations_left, write_remaining, answer_type, command_request, no_operations, opcode_valid, open_request, operation_write, repeat_match, sequence_match, session_match
   * - register_bridge
     - 660
     - 58
     - far_timer, far_state, state, acknowledge_level, armed, destination_request.valid, request_level, response.valid
     - destination_request (163), held_request (163), held_answer (136), response (136); held only: ready
   * - label_fifo
     - 554
     - 474
     - read_pointer (229), write_pointer (229), head_valid, room
     - held only: RAM output registers (80)
   * - run_encoder
     - 492
     - 270
     - committed_pointer (40), kept (40), read_pointer (40), write_pointer (40), buffer_count, queue_read, queue_write, buffer_read, buffer_write, ending, flight, out_end, dropped, emit_valid, half, line_active, line_overflow, more, open, out_valid, overflow_line
     - held only: out_data (204), pop, hold, committing
   * - thumbnail_cutter
     - 440
     - 130
     - blob_count (32), lines_seen, lines_waited, buffer_read_pointer, buffer_write_pointer, words_asked, words_used, read_slot, write_slot, cut_state, fetch_step, buffer_out_valid, buffer_room, buffer_word_valid, centred_valid, gap_open, intake_valid, issuing, run_pending, thumbnail_valid, window_valid
     - held only: intake_blob (32), intake_first_line (32), item_blob (32), item_y0 (32), last_row (32), item_stamp, intake_x_max, intake_x_min, intake_line_count, item_x_word, item_rows, intake_height, issue_row, item_height, row_byte, thumbnail_data, width_words, intake_width, item_width, byte_lane, drop_reason, settle, flush, intake_follows, issue_second, item_run, lane_end, lost_late, row_end, start_cut, thumbnail_final, thumbnail_last
   * - history_writer
     - 432
     - 199
     - history_first (32), history_line (32), write_overruns (32), dropped_late, front_kind, head_state, held_count, waited, blank, front_data, front_finish, head_active, head_done, held_head, held_tail, low_held, paired_ready, slot_valid, started, out_count, history_valid, out_head, out_tail, phase, write_urgent, write_valid, picked_valid
     - held only: seam_left (56), seam_right (56), history_next (32), line (32), fill_last, fill_word, fill_last_mask, fill_first_mask, fill_step, read_enable, turn_mask, fill_at_last, fill_at_metadata, fill_first, fill_setup, fill_tail, line_closed, line_done
   * - record_stream
     - 393
     - 284
     - blob_number (32), pending_dropped (32), records_dropped (32), records_sent (32), stream_sequence (32), copy_pointer, free_pointer, write_pointer, stage_used, build_count, build_finals, entries_after, group_entries, queued_finals, record_count, commit_index, copy_index, entry_byte, free_index, groups_used, write_remaining, byte_lane, copy_settle, head_age, buffer_full, build_buffer, copy_active, copy_read, copy_write, handing_over, queued, read_dropped, ready_late, record_read, record_waiting, records_held, room, thumbnails_held, thumbnails_on
     - held only: queued_dropped (32), queued_sequence (32), gathered, queued_entries, sent_late, copy_destination, copy_remaining, write_word
   * - history_packer
     - 351
     - 152
     - dropped (64), assembly_mask, start_wait, busy, data_ahead, data_pending, end_ahead, end_pending, flushing, line_broken, line_dropped, start_may_wait, start_pending, start_spoiled, word
     - carried (32); held only: pair_at (42), column (41), pair_high (32), pair_low, source, fifo_write, pair_last, pair_valid, shift, odd_phase, pair_blank
   * - run_matcher
     - 284
     - 284
     - issued (80), previous_count (80), run_count (40), queue_count, write_slot, token_count, in_flight, input_count, issue_done, active, run_limit
     - none
   * - memory_registers
     - 242
     - 176
     - device_mac (48), device_ip (32), host_ip (32), selected, host_port, thumb_height, thumb_width, domain_reset_request, pending, response.valid, stream_enable, thumbnails_enable
     - response (33); held only: pending_data (32), pending_write
   * - line_aligner
     - 219
     - 219
     - head_status (32), line_number (32), next_line (32), starve_count, wait_count, word_count, queue_count, active, candidate, deliver, first_line, first_pending, front_settled, front_valid, header_here, lost, lowest_snapshot, missed, pair_snapshot, rest_count, status_take, word, state, candidate_any, candidate_ready, expired, line_start, running, started
     - none
   * - encoder_trigger
     - 215
     - 197
     - held (48), encoder_position (32), holdoff, period_count, remaining, strobe_count, tag, bits_left, bit_timer, trigger_serial, filtered, count_down, count_up, period_done, strobe, trigger_sent
     - frame
   * - seam_control
     - 201
     - 201
     - gain_setting (72), seam_gain (72), applied_kept, target_kept, down, up, above, below, step_now, host_write, correlator_write
     - none
   * - ethernet_transmit
     - 170
     - 27
     - identification, source, state, active_fetch, active_position, active_select, arp_done, frame_valid, response_sent, stream_sent
     - held only: header_shift (52), fetch_address, final_position, position, remaining, frame_data, header_byte, header_fetch_byte, payload_length, prepare_step, sum_a, frame_last, header_fetch, header_select, last_fetch, last_position, last_select, payload_fetch, payload_select
   * - sdram_controller
     - 170
     - 83
     - power_count, address, refresh_timer, state, read_pipe, wait_count, command, init_count, refresh_credit, since_activate, bank, activate_aged, clock_enable, drive, initialised, wait_done, write_aged
     - held only: write_word (64), open_row, byte_mask, open_bank, read_data_valid
   * - flat_field
     - 160
     - 129
     - line_gain (72), word_index (44), store_pending, write_even, write_odd, reading
     - held only: stage, read_enable
   * - setup_uart
     - 140
     - 76
     - receive_bits, receive_phase, transmit_bits, framing_error, overflow, overrun, receive_busy, receive_done, receive_stop, serial_out
     - receive_shift (32), transmit_shift (32)
   * - ethernet_receive
     - 121
     - 70
     - at_byte (42), position, verdict_stage, slot_full, arp_pending, before_udp_end, entry_valid, host_mac_known, learned, past_header, payload_lost, serve_slot, slot_commit, within_slot, write_slot
     - ip_sum, udp_end, udp_sum
   * - register_master
     - 109
     - 12
     - timer, state, status, done, request.valid
     - request (65), result (32)
   * - byte_fifo
     - 96
     - 80
     - read_pointer (40), write_pointer (40)
     - held only: 1_RAD
   * - board_registers
     - 77
     - 44
     - i2c_quarter_period, flash_half_period, setup_divisor, tick_count, sixteenths, bit_tick, flash_dropped, flash_select, i2c_dropped, response.valid, sample_tick
     - response; held only: read_value
   * - link_registers
     - 68
     - 2
     - response.valid
     - response (66)
   * - defect_detector
     - 60
     - 56
     - word_index (44), word_2, word_3, write_enable
     - held only: valid
   * - rgmii_receive
     - 49
     - 17
     - byte_count, frame_damaged, frame_ended, frame_error, marker_good, marker_owed, state
     - crc (32)
   * - rgmii_transmit
     - 48
     - 8
     - count, state, tx_enable
     - crc (32), tx_byte
   * - register_router
     - 45
     - 11
     - bridge_valid, target, board_valid, memory_valid, none_answer, response.valid
     - response (34)
   * - host_domain
     - 40
     - 7
     - mdc_count, phy_mdc, reset_event_before
     - line_now (32); held only: transmit_idle
   * - label_registers
     - 34
     - 1
     - response.valid
     - response (33)
   * - i2c_master
     - 32
     - 24
     - timer, step, active, ack_missing, busy, owned, scl_low, sda_low
     - shift
   * - sync_value
     - 32
     - 32
     - held (32)
     - none
   * - spi_master
     - 21
     - 13
     - timer, bits, busy, flash_clock
     - shift; held only: flash_mosi
   * - memory_domain
     - 21
     - 21
     - quiet
     - none
   * - lane_receiver
     - 16
     - 0
     - none
     - held only: word_delay
   * - link_receiver
     - 4
     - 4
     - marker_pending
     - none
   * - clock_reset
     - 1
     - 1
     - reset_event
     - none
