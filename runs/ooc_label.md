# Out-of-context timing of the label domain

The label clock is 75 MHz, and each label unit must reach 100 MHz out of context so that the full
device can take back a third. This run narrowed the fragment event from 291 to 187 bits and cut
logic from both units, because the whole design filled 84% of the device's LUT sites and had not
yet routed. One labeler now packs into 5,159 TRELLIS_COMB instead of 5,858 and the merger into
5,665 instead of 6,694, and the packed whole design takes 3,903 fewer (79.6% of the device). The
labeler reaches 115.96 and 114.42 MHz and the merger 112.16 and 103.48 MHz on the default seed
and seed 2. The records and line-end entries did not change.

## Commands

```
yosys -p "read_slang rtl/common/fg_pkg.sv rtl/label/label_pkg.sv rtl/label/label_ram.sv
          rtl/label/label_fifo.sv rtl/label/run_matcher.sv rtl/label/blob_labeler.sv
          rtl/label/blob_merger.sv rtl/label/label_registers.sv rtl/label/label_domain.sv
          --top blob_labeler; synth_ecp5 -nowidelut -top blob_labeler -json blob_labeler.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json blob_labeler.json --out-of-context
             --freq 100 --placer static --report blob_labeler_report.json
bash tests/units/label/run.sh
```

The merger runs use the same files with `--top blob_merger`. Each netlist was placed and routed
with the default seed and with `--seed 2`. Cell counts are from `stat` after synthesis,
TRELLIS_COMB from the nextpnr utilisation after packing. Every step in the tables below was
synthesized from a copy of the sources at that step, and every step passed the label testbench
(94 passed, 0 failed).

## Event and merger

The merger picks each event through a 4:1 multiplexer, which costs about three LUT4 a bit. The
event carried fields that the merger can derive or that only one kind uses. The new layout
drops the heads (the merger takes them from the head number), both 32-bit line fields of the
sums (an event carries its line once, and the first line as a 12-bit age), the blank mark, and
the two extra bits of area and of each sum that the labeler never fills. An edge run carries its
columns in x_min and x_max, a union its surviving label in the low bits of the line, and the
kind takes 3 bits. The labeler no longer forms two 32-bit line numbers per walk event.

The merger now keeps each blob's first line modulo 4,096 and no last line. A blob closes on the
line after the last FLUSH of its fragments, so its last line is known when it is emitted, and
no open blob is older than 4,095 lines, so an age from the current line orders two first lines.
The blob sums shrank from 202 to 149 bits and from 6 EBR to 5.

The node label table (256 x 11, 48 DPR16X4 and a 16:1 read multiplexer) checked every map word
against the node's own label. A labeler sends events only for a label whose NEW_SEAM wrote its
map word, and a NEW_SEAM always finds a node, because the merger retires a node on the line on
which its fragment closes or is absorbed and the labeler gives the slot out again three lines
later. The table was removed. Before that, a copy of the merger that printed a line whenever a
map word failed the check ran the whole label testbench, and no line was printed.

## Labeler

* The seam-label queue held 256 labels in LUT RAM. A seam label keeps its slot until it leaves
  the queue, so 64 is enough (48 DPR16X4 fewer). The union queue holds 64 and one line makes at
  most 63 seam unions, so the resolver no longer checks either queue for room. Before, more than
  60 seam unions on one line would have stalled the resolver for good.
* The first and last 32 runs of a line were kept for the seam-edge pass. A seam moves by at most
  three columns a line, so at most seven runs lie in an edge zone, and 16 fill one LUT RAM word
  depth (10 DPR16X4 fewer). The pass also scans 16 fewer runs, so WORST_LINE_CYCLES fell by 16.
* The line index was 16 bits wide where 12 are used, and PEAK_LABELS was kept in 32 bits where
  the 13-bit count that feeds it fits.
* Whether sums are empty was judged from the whole area (24 or 26 bits). Stitched columns end at
  15,663 and empty sums have x_min all ones, so x_min bits 13:9 decide it, in both units.

## Timing

The cuts moved the critical paths, and several steps failed 100 MHz on one seed or both (see the
tables below). Two of the failing paths:

```
Info: Max frequency for clock 'clock': 93.18 MHz (FAIL at 100.00 MHz)     merger, seed 2
Info:   clk-to-q  0.46  0.46 Source line_done_TRELLIS_FF_Q_3.Q
Info:      setup  0.00 10.85 Source current_TRELLIS_FF_Q_113.CE
Info: Max frequency for clock 'clock': 98.79 MHz (FAIL at 100.00 MHz)     labeler, default seed
Info:   clk-to-q  0.46  0.46 Source pending_address_TRELLIS_FF_Q_1.Q
Info:      setup  0.00 10.12 Source r_current_TRELLIS_FF_Q.DI
```

The merger loaded its event register only for some kinds, so the picked kind drove the enables
of about 190 flip-flops. The register now loads in every clock of the pick state. The blob link
and blob state LUT RAMs are written a clock after the deciding state, since no state uses a word
in the clock after writing it, which takes the state decode off their write enables. The contact
loop ends on an equal count instead of a less-than compare. In the labeler, Q learns a clock
ahead whether the pending label table write names each queue word, from the compares with the
current root and the label in R that it makes anyway. The combine stage compares the three
boxes pairwise side by side instead of through two chained compares.

```
Info: Max frequency for clock 'clock': 115.96 MHz (PASS at 100.00 MHz)    labeler, default seed
Info:   clk-to-q  0.46  0.46 Source c_op_TRELLIS_FF_Q_92.Q
Info:      setup  0.00  8.62 Source a_value_TRELLIS_FF_Q_130.DI
Info: Max frequency for clock 'clock': 112.16 MHz (PASS at 100.00 MHz)    merger, default seed
Info:   clk-to-q  0.46  0.46 Source run_b_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  8.92 Source find_x_TRELLIS_FF_Q_2.CE
```

## Result

| blob_labeler (one) | Fmax | Fmax, seed 2 | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| Before | 105.79 MHz | 109.61 MHz | 3,720 | 498 | 140 | 3,080 | 18 | 5,858 |
| 187-bit event | 102.90 MHz | 109.18 MHz | 3,671 | 466 | 140 | 2,985 | 18 | 5,737 |
| Seam queue of 64, narrower index and peak | 106.63 MHz | 106.30 MHz | 3,510 | 457 | 92 | 2,977 | 18 | 5,262 |
| 16 first and last runs | 98.79 MHz | 109.28 MHz | 3,475 | 457 | 82 | 2,975 | 18 | 5,165 |
| Emptiness from x_min, queue match a clock ahead | 99.25 MHz | 105.54 MHz | 3,420 | 455 | 82 | 2,978 | 18 | 5,106 |
| Box compares side by side (after) | 115.96 MHz | 114.42 MHz | 3,437 | 469 | 82 | 2,978 | 18 | 5,159 |

| blob_merger | Fmax | Fmax, seed 2 | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| Before | 105.99 MHz | 103.46 MHz | 4,102 | 289 | 304 | 1,430 | 11 | 6,694 |
| 187-bit event, 149-bit blob sums | 102.35 MHz | 93.18 MHz | 3,591 | 286 | 304 | 1,253 | 10 | 6,189 |
| Blob state written a clock late | 100.04 MHz | 92.15 MHz | 3,590 | 287 | 304 | 1,276 | 10 | 6,190 |
| Emptiness from x_min | 106.07 MHz | 106.55 MHz | 3,574 | 285 | 304 | 1,276 | 10 | 6,170 |
| Event register loaded in every pick clock | 109.03 MHz | 104.08 MHz | 3,585 | 284 | 304 | 1,276 | 10 | 6,179 |
| No node label table | 96.11 MHz | 97.23 MHz | 3,387 | 284 | 256 | 1,276 | 10 | 5,693 |
| Blob links written late, contact count equal (after) | 112.16 MHz | 103.48 MHz | 3,373 | 281 | 256 | 1,305 | 10 | 5,665 |

Without the node label table the merger passed 93 to 97 MHz on both seeds, through the state
decode into the blob link write enables and through the contact count compare. The late blob
link write and the equal compare took both off.

Four labelers and the merger take 3,825 fewer TRELLIS_COMB (30,126 to 26,301). The whole design
was synthesized with `scripts/synth.sh` and packed with `scripts/pack_only.sh` from two copies of
the same checkout, one with the label files of the last commit and one with the new ones.

| Whole design, packed | Before | After |
|---|---|---|
| LUT4 after synthesis | 42,250 | 40,361 |
| DPR16X4 after synthesis | 933 | 633 |
| TRELLIS_COMB (of 83,640) | 70,466 (84.2%) | 66,563 (79.6%) |
| TRELLIS_FF (of 83,640) | 54,536 | 53,987 |
| DP16KD (of 208) | 195 | 194 |

| Worst line (`bash tests/units/label/run.sh`) | Before | After | Budget |
|---|---|---|---|
| `worst_line_unions`, WORST_LINE_CYCLES | 1,605 | 1,589 | 2,500 |
| `worst_line_unions`, line ends apart, unpaced | 1,609 | 1,591 | 2,500 |
| `worst_line_unions`, first run to line end, paced | 1,911 | 1,895 | 5,000 |
| `worst_line_closes`, WORST_LINE_CYCLES | 1,604 | 1,588 | 2,500 |
| `worst_line_closes`, line ends apart, unpaced | 2,420 | 2,406 | 2,500 |
| `worst_line_closes`, first run to line end, paced | 3,483 | 3,456 | 5,000 |

## Where more can be saved

The merger's node and blob tables still take 256 DPR16X4, each 256 words deep behind a 16:1 read
multiplexer. In block RAM they would need the lookups rearranged for the registered read, and the
packed design leaves few EBR free.

## Not checked

The whole label domain was not placed and routed out of context, only the two units, on two
seeds each. Hold was not looked at, and the cross-domain ports are timed only in the full design.
The seam-edge pass keeps only the first and last 16 runs, and
after a pixel domain reset alone a seam can jump by up to 48 columns, so an edge zone can then
hold more runs than are kept (with 32 this was already possible). No test covers that case.

## Earlier runs

### Speed-up past 100 MHz

Before the run that this section records, the labeler reached 83.7 MHz and the merger 88.1 MHz.

Yosys emulates the old-data read of `ram_sdp` across the two ports of a DP16KD with a register
and a multiplexer on every output bit. That cost one LUT level on every block RAM output and
about 320 LUT4 and 570 FF in each labeler. The label domain now uses its own `label_ram`, which
returns an unknown word when one address is read and written in the same clock. No user needs
that word. The label table word is patched with the write of its read clock, M forwards recent
evictions, and no other table is read and written at one address in one clock. The labeler design
page lists the rules.

Tokens carried the whole 78-bit run word through the matcher's four tokens, I and the three
queue words. The matcher now writes each run word into a 16-entry LUT RAM and a token carries its
4-bit slot. R reads the word by slot. At most ten runs are in flight behind R, so a slot is never
reused early. This removed 777 LUT4 and 696 FF for 20 DPR16X4.

The labeler's critical path started at the label table's block RAM (5.05 ns clock to output) and
ran through the hop patch into the resolver's match bits. The remaining long paths were the step
decision of the matcher into the enables of its queues, the resolver's decision into the enables
of the next token, and the walk and event logic. The fixes:

* The hop word is registered before it is compared, so a hop step takes four clocks. No table
  write can be in flight during a hop, so the patches were removed there.
* Q compares every queue word with the current root and the label in R, and the decision of R is
  folded into one bit when the next token is taken. R's completion is written as one level of
  terms.
* The matcher keeps the last-issue and run-limit compares in flags, writes its step decision as
  plain equations, and writes every free token word in each clock, so the decision only counts.
* The walk keeps a flag and its last index instead of comparing counts, its stages load on
  `walk_advance` alone, and the event register loads whenever it is empty. The event kind and
  the written accumulator follow from the phase, not from the decision.
* The seam-edge limits and the index of the first of the last 32 runs are registered, with the
  4 columns taken off the right limit.

The merger's critical path ran from the blob free list through the new blob number into the write
enables of the blob LUT RAMs. The node and blob numbers of a new seam fragment are now registered
while its event is picked. The map word is registered before it addresses the node tables, which
adds one clock to a lookup, and the held-event count of the current head is a register, which
adds one clock per head change.

```
Info: Max frequency for clock 'clock': 105.79 MHz (PASS at 100.00 MHz)     blob_labeler
Info:   clk-to-q  0.46  0.46 Source r_address_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  9.45 Source r_current_TRELLIS_FF_Q.DI
Info: 2.54 ns logic, 6.91 ns routing
Info: Max frequency for clock 'clock': 105.99 MHz (PASS at 100.00 MHz)     blob_merger
Info:   clk-to-q  0.46  0.46 Source state_TRELLIS_FF_Q.Q
Info:      setup  0.33  9.44 Source blob_link.0.66$DPRAM_COMB3.WRE
Info: 2.45 ns logic, 6.98 ns routing
```

| Unit | Fmax | Fmax, seed 2 | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| blob_labeler (one), before | 83.68 MHz | | 4,869 | 488 | 120 | 4,382 | 18 | 6,857 |
| blob_labeler (one), after | 105.79 MHz | 109.61 MHz | 3,720 | 498 | 140 | 3,080 | 18 | 5,858 |
| blob_merger, before | 88.08 MHz | | 4,152 | 297 | 304 | 1,465 | 11 | 6,768 |
| blob_merger, after | 105.99 MHz | 103.46 MHz | 4,102 | 289 | 304 | 1,430 | 11 | 6,694 |

Four labelers and the merger take 4,070 fewer TRELLIS_COMB after packing (34,196 to 30,126).
The whole design was synthesized with `scripts/synth.sh` and packed with `scripts/pack_only.sh`
twice from one copy of the other units, once with the label files of the last commit and once
with the new ones.

| Whole design, packed | Before | After |
|---|---|---|
| LUT4 after synthesis | 46,678 | 42,409 |
| TRELLIS_COMB (of 83,640) | 74,476 (89.0%) | 70,759 (84.6%) |
| TRELLIS_FF (of 83,640) | 59,585 | 54,346 |
| DP16KD (of 208) | 195 | 195 |

| Worst line (`bash tests/units/label/run.sh`) | Before | After | Budget |
|---|---|---|---|
| `worst_line_unions`, WORST_LINE_CYCLES | 1,605 | 1,605 | 2,500 |
| `worst_line_closes`, WORST_LINE_CYCLES | 1,604 | 1,604 | 2,500 |
| `worst_line_closes`, line ends apart, unpaced | 2,408 | 2,420 | 2,500 |

### Earlier rework

The run before the speed-up shrank the domain so that the whole design fitted the device. The merger's
node and blob flags moved from flip-flop vectors into LUT RAM, the event queues of the labelers
and the merger's inboxes gave way to one output register per labeler, and the merger's scan
became a pipeline at one number a clock. The domain went from 41,021 to 28,842 logic cells
(LUT4 + 2 x CCU2C + DPR16X4), and the packed whole design from 83,709 to 73,896 TRELLIS_COMB of
83,640. The labeler then reached 81.14 MHz and the merger 86.81 MHz. The same run gated
`run_read` and `record_write` with `reset` and made the merger drop and count records that meet
`record_full` instead of waiting.
