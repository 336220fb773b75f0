# Why the full design does not route

The fourth and fifth place and route runs placed the design at 80% of the LUT sites, and router2
stalled every time between 14,883 and about 25,000 overused wires. This record measures the netlist
and one routing run to find what drives that demand. The cell and control-set figures come from the
packed netlist of commit 69eb8b8. The distances and the router's heat map come from the
floorplanned HeAP placement of the ab84e67 netlist (seed 1, the fifth run), which holds 415 fewer
logic cells.

The demand is spread over the whole design, in proportion to its logic. No bus between units is
wide or long enough to explain the stall, and nets that leave their unit carry only 19% of the wire
length. Four things add wire or sites that the function does not need, and the floorplan leaves one
hot zone:

* Carry chains fill a third of the logic cells, and nextpnr's feed cells alone take 4,980 of them.
  1,914 of those sit on carry outputs that drive nothing.
* 59% of the flip-flops cannot share a logic cell with the LUT before them, most of them because
  a flip-flop drives them directly.
* The five domain resets (12,419 loads) and the two constant nets (2,483 loads) are routed as
  ordinary signals. They head the router's congestion list.
* After eight iterations, 56% of the overuse lies in a sixth of the die just right of the
  floorplan's split, where pixel heads 2 and 3 are pressed against the region edge.

Probes of the label domain and of the correlators on their own routed at 64 to 68% of a band of
columns and at 65% of the die, in 27 to 45 router2 iterations. At 72% and above they did not get
through HeAP's legaliser, so the fill at which the structure stops routing was not reached.

## Commands

```
python3 scripts/netlist_stats.py <69eb8b8 packed netlist>      # cells, chains, control sets, nets
python3 scripts/netlist_stats.py <69eb8b8 synthesized netlist> # Yosys view of the same
python3 scripts/netlist_stats.py <ab84e67 placed netlist>      # the same with distances
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/frame_grabber.lpf
  --json <ab84e67 placed netlist> --no-pack --no-place --router router2 --threads 2
  --router2-heatmap build/heat/heat                            # stopped after iteration 8
python3 scripts/heatmap_summary.py build/heat/heat 8 <ab84e67 placed netlist>
```

A netlist written with `--write` keeps the settings of the run that wrote it, and nextpnr takes the
router from those settings over the command line. The fifth run's placement says `router1`, so the
first attempt above ran router1 although `--router router2` was given. The routed copy had its
`router` setting changed to `router2` in the build folder.

## Cells by unit

Each cell is given to the unit named by the first two levels of its name. nextpnr's feed cells are
given to the unit of their chain. Yosys names a LUT after the net it drives, so logic that drives a
port between two units can carry the name of the receiving unit, and counts near a boundary are
approximate. The Carry column includes the feed cells.

| Unit | Logic LUT | Carry | Of it feed cells | LUT RAM | COMB | Device | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| label.head[1] | 3,533 | 1,374 | 330 | 552 | 5,459 | 6.5% | 3,044 | 18 | 0 |
| label.head[2] | 3,528 | 1,374 | 330 | 552 | 5,454 | 6.5% | 3,042 | 18 | 0 |
| label.head[3] | 3,438 | 1,302 | 312 | 492 | 5,232 | 6.3% | 3,000 | 18 | 0 |
| label.head[0] | 3,428 | 1,224 | 290 | 492 | 5,144 | 6.2% | 2,978 | 18 | 0 |
| label.merger | 2,509 | 618 | 164 | 1,536 | 4,663 | 5.6% | 1,272 | 10 | 0 |
| memory.writer | 2,836 | 1,180 | 284 | 0 | 4,016 | 4.8% | 4,057 | 4 | 0 |
| seam_correlators.g_seam[0] to [2], each | 1,040 to 1,045 | 1,734 | 288 | 0 | 2,774 to 2,779 | 3.3% | 4,188 | 3 | 11 |
| pixel.g_head[0] to [3], each | 1,243 to 1,326 | 748 to 792 | 164 to 176 | 0 | 1,991 to 2,116 | 2.4 to 2.5% | 2,386 to 2,506 | 15 | 4 |
| memory.cutter | 1,005 | 1,062 | 220 | 0 | 2,067 | 2.5% | 1,527 | 5 | 0 |
| pixel.registers | 1,153 | 648 | 76 | 0 | 1,801 | 2.2% | 1,287 | 0 | 0 |
| g_head[0] to [3].receiver, each | 948 to 968 | 484 to 512 | 164 to 172 | 0 | 1,442 to 1,474 | 1.7 to 1.8% | 821 to 825 | 1 | 0 |
| host, 19 units | 3,966 | 1,538 | 370 | 174 | 5,678 | 6.8% | 5,449 | 5 | 0 |
| crossing, 6 units | 1,324 | 382 | 92 | 0 | 1,706 | 2.0% | 708 | 27 | 0 |
| pixel.seams, trigger and aligner | 1,262 | 1,142 | 246 | 0 | 2,404 | 2.9% | 1,992 | 0 | 0 |
| clocks, link and label registers, top level | 866 | 154 | 46 | 0 | 1,020 | 1.2% | 449 | 0 | 0 |
| Total | 40,969 | 22,290 | 4,980 | 3,798 | 67,057 | 80.2% | 54,487 | 196 | 49 |

The label domain holds 26,203 COMB (31% of the device), the three correlators 8,329 and the four
pixel heads 8,256. Carry cells are 33% of all COMB and 62% of each correlator's.

## Carry chains

Yosys made 8,655 CCU2C in 1,239 chains, which is 17,310 COMB. Chains are short:

| CCU2C per chain | Chains | CCU2C |
|---|---|---|
| 1 to 2 | 26 | 46 |
| 3 to 7 | 898 | 4,449 |
| 8 to 12 | 159 | 1,508 |
| 13 to 20 | 147 | 2,433 |
| 21 or more | 9 | 219 |

nextpnr's packer then adds whole CCU2C cells (two COMB each), 2,490 in all:

| Feed cell | Cells | COMB | Reason |
|---|---|---|---|
| Feed-in at the chain head | 1,239 | 2,478 | the head's CIN is a net (675 tied to ground, 557 to VCC, 7 from logic) |
| Feed-out at the chain end, output used | 282 | 564 | the last carry drives logic |
| Feed-out at the chain end, output unused | 957 | 1,914 | the last COUT is connected to a net with no load |
| Pass-through inside a chain | 12 | 24 | an inner carry also drives logic |

The packer makes a feed-out whenever the last cell's COUT port has a net, even one with no load,
and Yosys writes such a net for every chain. A chain of four CCU2C therefore takes 12 COMB, not 8.
The feed-in cells also pull 1,232 carry inputs from the two constant nets across the die.

To check this, the COUT of the 957 chains whose last carry has no load was set to `x` in a copy of
the synthesized 69eb8b8 netlist, and the copy was packed with scripts/pack_only.sh. It packs into
65,143 COMB (77.9%) instead of 67,057, exactly 1,914 fewer, and every other count is the same. The
copy was not placed or simulated.

## Control sets and flip-flop pairing

nextpnr's placement check for a logic tile (arch_place.cc, `slices_compatible`) allows, in each
slice of two flip-flops, one CE net and one CE inversion and GSR setting, and in each tile of four
slices one clock net, one LSR net, one clock and LSR inversion and one reset mode. LUT RAM may use
the lower two slices only, with the RAMW cell in slice C.

| Figure | Packed (69eb8b8) |
|---|---|
| Flip-flops | 54,487 (54,642 before packing) |
| (clock, LSR, CE) sets | 1,743 |
| (clock, LSR, reset mode) tile classes | 512 |
| Tiles needed by these rules at least | 7,162 of 10,455, against 6,811 at eight flip-flops a tile |

| LSR class | Nets | Flip-flops |
|---|---|---|
| No LSR | none | 38,048 |
| Driven by a register (domain resets and reset synchronizers) | 21 | 9,315 |
| Driven by a LUT that merges a domain reset with a local clear | 326 | 5,117 |
| Driven by a LUT with no domain reset within three LUT levels (local clears) | 158 | 1,969 |
| Driven by a DP16KD output | 1 | 38 |

Every LUT-driven LSR is a synchronous clear that Yosys extracted from the RTL, so 484 of the 506
LSR nets are local to a unit. The control sets cost about 350 tiles of flip-flop capacity, which is
small beside the LUT fill.

Pairing costs more. The packer keeps a flip-flop on the DI input of its own logic cell only when
the D net comes from a LUT output that has no flip-flop yet (inside a carry chain, only when the
tile rules allow it). Every other flip-flop is moved to the M input, which comes over general
routing. The counts are from the ports in the packed netlist (DI kept or renamed to M). On the
placed netlist, 21,948 of 53,890 flip-flops sit in the logic cell of their driving LUT, the same
number that the packer paired.

| D input of the flip-flop | Flip-flops |
|---|---|
| Paired with its driving LUT | 22,222 |
| From another flip-flop | 26,384 |
| From a DP16KD | 3,005 |
| From a LUT already paired with another flip-flop | 1,408 |
| From a MULT18X18D | 1,130 |
| From an I/O cell or PLL | 220 |
| From a carry cell whose tile rules refused it | 118 |

## Nets

Global clocks, constants and the dedicated wires inside a slice are left out. Names are as nextpnr
sees them.

| Net | Fan-out | Driver unit |
|---|---|---|
| pixel_reset | 4,232 | clocks |
| label_reset | 4,047 | clocks |
| memory_reset | 2,126 | clocks.in_reset_sync |
| link_reset[1] | 1,008 | clocks.g_side[1] |
| link_reset[0] | 1,006 | clocks.g_side[0] |
| label.merger.node_address_TRELLIS_FF_Q_2_DI_LUT4_B_Z_TRELLIS_FF_DI_Q[0] to [3], each | 448 | label.merger |
| record_write_data[288] | 339 | label.merger |
| host.transmit_stack.checksum_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_1_Z_LUT4_D_Z | 328 | host.transmit_stack |
| label.merger.find_x_TRELLIS_FF_Q_1_DI_LUT4_D_Z_TRELLIS_FF_DI_Q[0] to [3], each | 320 | label.merger |
| seam_correlators.g_seam[0] to [2].correlator.product[0]_..._S0[1], each | 300 to 301 | seam_correlators |
| host.transmit_stack.checksum_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_1_Z[0] | 290 | host.transmit_stack |
| label.head[0] to [3].labeler.s6_valid_LUT4_D_Z, each | 256 | label.head |
| pixel.registers.head[0], pixel.registers.head[1] | 248 | pixel.registers |
| crossing.record_fifo.read_valid_LUT4_D_Z[3] | 235 | host.stream |
| label.head[0] to [3].labeler.c_op[102], each | 233 | label.head |

These are the 30 nets of highest fan-out, with replicas in one row. The merger's two groups of four
are LUT RAM read addresses, to 448 RAM cells of blob_state, node_blob and node_flags and to 320 of
blob_link. The domain resets reach their loads over general routing, because nextpnr promotes only
clock nets to the global network. The two constant nets feed 1,741 (ground) and 742 (VCC) pins,
1,232 of them on feed-in cells.

## Buses between units

A bus is every net from one unit to another, counted once per receiving unit. The distance is the
Manhattan distance in tiles from driver to load, averaged over the loads. Both come from the placed
ab84e67 netlist, in which the memory writer sends 100 nets to the controller against 190 in
69eb8b8. The floorplan holds each side's link receivers, pixel heads, run FIFOs, labelers and outer
correlator on its own half (X 0 to 62 and 64 to 126). The merger, the middle correlator, the memory
domain and the host are free.

| From | To | Nets | Mean distance | Main bus |
|---|---|---|---|---|
| label.merger | crossing and crossing.record_fifo | 429 | 8 to 16 | record words (sums_read_data, held_sums) |
| crossing.record_fifo | host.stream | 197 | 36.8 | record_read_data |
| memory.writer | memory.controller | 100 | 20.0 | write_data |
| pixel.g_head[0] to [3] | memory.writer | 73 to 93 each | 19.0, 26.0, 33.3, 29.0 | history |
| label.head[0] to [3] | merger side (crossing.record_fifo) | 92 to 93 each | 22.7, 22.6, 5.7, 5.0 | event_data |
| pixel.g_head[0] to [3] | crossing.g_run[0] to [3] | 80 each | 11.7, 12.9, 32.1, 31.5 | run_write_data |
| crossing.g_run[0] to [3] | label.head[0] to [3] | 79 each | 17.9, 35.1, 13.3, 33.2 | run_read_data |
| pixel.registers | pixel.g_head[0] to [3] | 74 to 75 each | 8.2, 11.4, 15.1, 14.6 | coef_data, thresholds |
| pixel.registers | pixel.seams | 87 | 12.0 | gain_step, gain_value |
| crossing.record_fifo | memory.cutter | 75 | 35.5 | record_read_data |
| memory.writer | host.registers | 59 | 91.5 | write_overruns, history_line |
| pixel.g_head[0] to [2] | seam_correlators.g_seam[0] to [2] | 60 each | 13.0, 12.5, 18.1 | history |
| host.master | host.bridges[0] to [3] | 32 to 65 each | 63.8, 7.3, 16.2, 10.7 | register bus requests |
| host.bridges[0] to [3] | host.router | 35 each | 59.7, 9.0, 6.2, 1.6 | register bus responses |

The widest, from the merger to the record FIFO side, has 429 nets, and the half-perimeter wire
length of all nets leaving their unit is 123,965 tiles of 666,764 (19%). The record path from the
merger to the host stream and the cutter crosses about 36 tiles, and the run FIFOs of heads 1 and 3
read 33 to 35 tiles away from their labeler.

## Heat map

The routed copy of the fifth run's placement reached 14,793 overused wires at iteration 8, against
14,883 at iteration 10 in the fifth run. Iterations 1, 5 and 8:

| Wire type | Overused, iteration 1 | Iteration 5 | Iteration 8 | In use at iteration 8 |
|---|---|---|---|---|
| WIRE_TYPE_V02 | 19,351 | 6,119 | 4,120 | 67% |
| WIRE_TYPE_NONE (local wires of the tile) | 32,515 | 4,836 | 2,197 | 32% |
| WIRE_TYPE_H02 | 8,295 | 1,638 | 1,944 | 64% |
| WIRE_TYPE_H06 | 8,475 | 1,997 | 1,736 | 51% |
| WIRE_TYPE_V06 | 10,490 | 1,749 | 1,707 | 56% |
| WIRE_TYPE_H01 | 5,700 | 2,042 | 1,189 | 49% |
| WIRE_TYPE_V01 | 5,669 | 1,382 | 885 | 63% |
| WIRE_TYPE_H00 | 4,590 | 1,436 | 805 | 61% |
| WIRE_TYPE_V00 | 2,396 | 249 | 210 | 57% |
| Total | 97,481 | 21,448 | 14,793 | |

Share of the overuse at iteration 8 in regions of 16 x 12 tiles (X to the right, Y down, from the
map by driving pip):

| Y \ X | 0 | 16 | 32 | 48 | 64 | 80 | 96 | 112 |
|---|---|---|---|---|---|---|---|---|
| 0 | 0.4 | 0.4 | 0.4 | 0.3 | 0.3 | 0.7 | 0.2 | 0.1 |
| 12 | 0.8 | 1.1 | 2.7 | 1.4 | 5.3 | 6.4 | 2.3 | 0.5 |
| 24 | 0.5 | 1.1 | 1.5 | 1.9 | 9.0 | 8.8 | 3.3 | 0.8 |
| 36 | 1.2 | 2.0 | 2.8 | 2.9 | 7.3 | 5.3 | 1.5 | 0.6 |
| 48 | 0.6 | 0.8 | 0.6 | 0.8 | 3.5 | 2.4 | 0.4 | 0.2 |
| 60 | 0.4 | 0.4 | 0.7 | 1.2 | 5.3 | 3.0 | 0.9 | 0.1 |
| 72 | 0.1 | 0.1 | 0.1 | 0.5 | 1.8 | 0.8 | 0.2 | 0.1 |
| 84 | 0.1 | 0.0 | 0.1 | 0.3 | 0.2 | 0.1 | 0.1 | 0.1 |

At iteration 1 no region held more than 2.8%. By iteration 8, X 64 to 95 and Y 12 to 71 hold 56%.
That zone holds label heads 2 and 3, the merger's west end, the record FIFO, the host stream and
pixel heads 2 and 3. Those two pixel heads are pressed into strips at the left edge of the right
half (mean X 72.8 and 70.9, standard deviation 4.3, over most of the die height), pulled west by
the memory writer (mean X 17), the middle correlator (mean X 36) and the pixel registers. Nets
driven by pixel head 2 carry 11.9% of the congestion with 3.2% of the COMB, and those of head 3
carry 7.7% with 3.1%. Heads 0 and 1 on the left carry 2.4% and 2.0%.

| Rows | Overuse per used logic tile, iteration 1 | Iteration 8 |
|---|---|---|
| Beside a DP16KD row (Y 21, 23, 45, 47, 69, 71, 81, 83) | 21.8 | 3.51 |
| Beside a MULT18X18D row (Y 33, 35, 57, 59) | 23.2 | 3.70 |
| Other rows | 19.7 | 2.62 |

The rows next to block RAM and multiplier rows carry a third to two fifths more overuse per logic
tile than the rest by iteration 8, and V02 is the most overused type. The heat map gives the wire
type only for the whole die, so it was not checked that the V02 overuse itself sits in those rows.

| COMB in use in the tile | Tiles | Overuse per tile, iteration 8 |
|---|---|---|
| 0 to 3 of 8 | 2,731 | 0.99 |
| 4 to 6 of 8 | 1,681 | 2.57 |
| 7 of 8 | 784 | 3.28 |
| 8 of 8 | 6,234 | 2.91 |

Overuse per tile rises with fill up to seven of eight sites and is a little lower in full tiles, so
it does not gather in full tiles in particular. This map also sums all wire types, so the
tile-input share was not split out. The tile-input wires fell from 33% of the overuse at iteration
1 to 15% at iteration 8.

The nets with the most congestion at iteration 1 were pixel_reset (1,842), label_reset (1,121), the
ground and VCC nets (736 and 603) and memory_reset (571). At iteration 8 they are still five of the
first thirteen. By driver unit, the four labelers and the merger cause 43% of the congestion at
iteration 8 with 39% of the COMB.

## Routability probe

Two parts of the design were synthesized on their own from the RTL of this commit and placed and
routed out of context with the committed placer and router options, two threads and seed 1: the
label domain (`label_domain`, 27,204 COMB, 13,403 flip-flops, 82 DP16KD, at 75 MHz) and the three
correlators (`correlators`, 8,345 COMB, 12,564 flip-flops, 9 DP16KD, 33 MULT18X18D, at 100 MHz). A
probe top (tests/probe/two_labels.sv) holds two label domains side by side. To set the fill, a
pre-place script (tests/probe/fill_region.py) holds every cell but the DP16KD and MULT18X18D in a
band of columns in the middle of the die, sized so that the fuller of the LUT and flip-flop sites
reaches a target share. These netlists are experiments on the design's structure and never the
product.

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang <packages, ecp5_blackboxes and the unit's
          RTL> --top label_domain; synth_ecp5 -nowidelut -top label_domain; write_json <probe>"
PROBE_FILL=0.70 PROBE_FREE_BLOCKS=1 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json <probe>
  --out-of-context --freq 75 --placer heap --router router2 --threads 2
  --placer-heap-cell-placement-timeout 0 --seed 1 --pre-place tests/probe/fill_region.py
```

| Probe | Fill | Overused wires, iterations 1, 3, 5, 8 | Routed | Wires in use |
|---|---|---|---|---|
| Label domain, whole die | COMB 32.5% of the device | 31,136, 10,757, 3,293, 712 | iteration 27, 208 s | 459,879 |
| Two label domains, whole die | COMB 65.1% of the device | 62,546, 20,874, 6,416, 1,631 | iteration 31, 410 s | 916,561 |
| Label domain, columns 34 to 92 | COMB 67.8%, FF 33.4% | 31,001, 10,053, 2,870, 593 | iteration 45, 126 s | 451,136 |
| Label domain, columns 36 to 90 | COMB 72.7% | not placed | | |
| Label domain, columns 37 to 89 | COMB 75.5% | not placed | | |
| Label domain, columns 38 to 88 | COMB 78.4% | not placed | | |
| Correlators, columns 49 to 77 | COMB 42.3%, FF 63.7% | 10,805, 3,442, 1,348, 393 | iteration 38, 52 s | 173,775 |
| Correlators, columns 51 to 75 | COMB 49.1%, FF 73.9% | not placed | | |
| Correlators, columns 52 to 74 | COMB 53.4%, FF 80.3% | not placed | | |

Every probe that placed also routed, and each fell below 1,700 overused wires by iteration 8, where
the full design still had 14,793. The label domain used 16.6 to 16.9 routing wires per COMB in
every probe, against 20.7 for the full design at iteration 8 of its unfinished routing. Two copies
of the domain on 65% of the die routed in 31 iterations. Without a region, HeAP packs the domain
about as densely as in the 67.8% band, which is why the single domain on the whole die behaves like
the band.

Every band at or above 72.7% of its LUT sites, or 73.9% of its flip-flop sites, stopped in HeAP's
first strict legalisation with "Unable to find legal placement for all cells, design is probably at
utilisation limit", although the full design legalises at 80% of the die. The label domain's
flip-flops need only 1,763 tiles by the control-set rules, about two fifths of the failed bands'
4,335 to 4,675 tiles, so control sets do not explain it. A band holds every cell of its netlist,
where the full design's halves hold 72,720 of its 121,721 cells and leave the rest free. That may
explain the difference, but it was not tested. The probes therefore show that the label domain
routes at 65% of the die and at 68% of a band, and the correlators at 64% of a band's flip-flop
sites. They give no routing result above 70%, because nothing placed there.

## Router1 on the same placement

A router1 run on the fifth run's written placement (`--no-pack --no-place --router router1`, two
threads) was started separately. It ended on a TERM signal after 1,886 s, with 269,222 of its
293,153 arcs still to route:

```
Info:      74000 |    22409      51590 |  170   830 |    269222|       9.24    1886.37|
```

## Not run or not checked

* The congestion map by coordinate and the map by net are this nextpnr build's own measures. Their
  totals (29,834 and 30,588 at iteration 8) differ from the overuse that router2 prints, so only
  their shares are used.
* Unit attribution follows cell names. It was checked to fail on a cell that has no hierarchical
  name and on a netlist that does not parse, but the boundary effect above was not measured.
* No change to the design, the flow or the floorplan was placed or routed.
* The heat-map run was stopped after iteration 8, so it does not show where router2 would have
  ended.

## Next steps

Each of these follows from a figure above. Only the first was tried, and only as far as packing:

1. Disconnect the COUT of every chain's last CCU2C when its net has no load, before nextpnr
   reads the netlist. That removes 957 feed-out cells and 1,914 COMB (2.3% of the device) without
   changing the function.
2. Shorten the domain resets. Removing the reset from registers that do not need one, or giving
   each unit its own registered copy of its domain reset, shortens the 12,419 reset loads that
   now come from one register per domain.
3. Hold the memory writer, the middle correlator and the pixel registers in a middle band in the
   floorplan, so that pixel heads 2 and 3 are not pulled against the edge of their half.
4. Measure short chains mapped to LUTs. A chain of three CCU2C takes ten COMB with its feed cells,
   and 924 of the 1,239 chains have seven CCU2C or fewer.

