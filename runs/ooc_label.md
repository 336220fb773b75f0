# Out-of-context timing of the label domain

The label clock is 75 MHz, and each label unit must reach 100 MHz out of context so that the full
device can take back a third. Before this run the labeler reached 83.7 MHz and the merger 88.1 MHz.
Both units now pass 100 MHz with the default seed and with seed 2, and one labeler takes 999 fewer
TRELLIS_COMB after packing. The worst-line figures of the label testbench did not change.

## Commands

```
yosys -p "read_slang rtl/common/fg_pkg.sv rtl/label/label_pkg.sv rtl/label/label_ram.sv
          rtl/label/label_fifo.sv rtl/label/run_matcher.sv rtl/label/blob_labeler.sv
          rtl/label/blob_merger.sv rtl/label/label_registers.sv rtl/label/label_domain.sv
          --top blob_labeler; synth_ecp5 -nowidelut -top blob_labeler -json blob_labeler.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json blob_labeler.json --out-of-context
             --freq 100 --placer static --report blob_labeler_report.json
```

The merger runs use the same files with `--top blob_merger`. Each unit was also placed and routed
once more with `--seed 2`. Cell counts are from `stat` after synthesis, TRELLIS_COMB from the
nextpnr utilisation after packing.

## Cause and fix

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

## Result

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

## Where more can be saved

The merger picks events through a 4:1 multiplexer of the 295-bit `fragment_event_t`. With the
pick fixed to head 0 the merger synthesizes to 3,250 LUT4 instead of 4,102, so the multiplexer
costs about 850 LUT4. It was not cut, because the interface page fixes the event format. A
narrower event (heads from the head number, the last line from the close line, the first line as
a 12-bit age, an edge run in x_min and x_max) would take about 90 bits off the multiplexer and
the four output registers.

The merger's node and blob tables take 304 DPR16X4. In block RAM they would need the lookups
rearranged for the block RAM's registered read, and the packed design leaves only 13 EBR free.

## Earlier rework

The run before this one shrank the domain so that the whole design fitted the device. The merger's
node and blob flags moved from flip-flop vectors into LUT RAM, the event queues of the labelers
and the merger's inboxes gave way to one output register per labeler, and the merger's scan
became a pipeline at one number a clock. The domain went from 41,021 to 28,842 logic cells
(LUT4 + 2 x CCU2C + DPR16X4), and the packed whole design from 83,709 to 73,896 TRELLIS_COMB of
83,640. The labeler then reached 81.14 MHz and the merger 86.81 MHz. The same run gated
`run_read` and `record_write` with `reset` and made the merger drop and count records that meet
`record_full` instead of waiting.

## Not checked

The whole label domain was not placed and routed out of context, only the two units, and only
with two seeds. Hold was not looked at. The cross-domain ports are timed only in the full design.
