# Seventh full place and route, with the joining units held between the sides

The cause record (`runs/pnr_cause.md`) found that by router2's eighth iteration 56% of the overuse sat
just right of the two-half floorplan's split, where the free merger, memory units and middle
correlator pressed the right-hand pixel heads against the region edge, and every earlier run put
the merger at the top right and the SDRAM controller at the top left, against the requirements'
rule that both sit between the camera sides. This attempt holds the units that join the heads in
regions of their own. It was run on the 71% netlist of commit 829a4ea (59,469 TRELLIS_COMB).

## Five overlapping regions

The first revision added three regions to the two halves: a band of columns 44 to 82 below row 20
for the merger, the seam 1-2 correlator, the record FIFO and the shared pixel units, a memory
region at the top middle and a host region next to bank 2. The band and the two top regions
overlapped the halves. HeAP then never finished its first iteration: six runs (seeds 1 and 11 on
the netlist of 3508bb4, seeds 1, 11, 23 and 37 on 829a4ea) printed `Running main analytical placer`
and nothing more for 35 to 72 minutes, at full use of one core, and were stopped. The same netlist
with the two halves alone placed in 14 to 17 minutes (`runs/pnr_eighth.md`), so the overlap is the
cause. The floorplan now uses regions that do not overlap.

## Three regions side by side

The committed floorplan gives the left pipelines columns 0 to 54, the middle band columns 55 to 71
for the merger, the seam 1-2 correlator, the record FIFO and the SDRAM controller, and the right
pipelines columns 72 to 126 (`doc/floorplan.rst`). HeAP placed it in 19 to 29 minutes, and the
placement passes `scripts/floorplan_check.py` for the first time:

```
floorplan check: merger centroid at column 63.3, row 29.1, 6041 cells, in the middle third
floorplan check: SDRAM controller centroid at column 58.2, row 5.7, 594 cells, in the middle third
```

| Figure | Eighth run (two halves), seed 1 | Seed 1 | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|---|
| HeAP, annealing (s) | 823, 721 | 1,389, 684 | 1,451, 740 | 1,723, 753 | 1,154, 794 |
| pixel, label, memory clock after placement (MHz) | 62.9, 54.2, 50.6 | 52.0, 53.2, 43.8 | 52.8, 58.2, 46.1 | 54.1, 58.7, 49.0 | 59.4, 54.8, 48.3 |
| Overused wires, iteration 1, 3, 5 | 91,995, 38,519, 22,185 | 92,997, 38,963, 22,030 | 94,957, 39,850, 23,056 | 94,550, 40,661, 24,268 | 92,855, 40,603, 24,122 |
| Fewest overused wires | 15,475 | 15,290 (10) | 15,290 (10)1 | 18,418 (8, stopped) | 18,381 (9) |

The map (placement_seventh.png, seed 1) shows the merger in the middle band below the SDRAM
controller and the seam 1-2 correlator below the merger. The history writer and the cutter,
which are free, still sit at the top left next to banks 7 and 0.

## Cause and next step

The floorplan met the placement rule but did not move the stall. Router2 came down to 15,290
overused wires at best and then rose on every seed, against 13,107 to 15,475 with the two halves
on the same netlist. Holding the joining units in a band of 17 columns also narrowed both halves
to 55 columns each, and the clock estimates after placement fell. Together with the eighth run,
this shows that neither the LUT fill nor where the joining units sit sets the stall. The next
attempt must measure the overuse beside the block RAM rows, which all three netlists fill to 94%.

```
Info:     iter=10 wires=1371915 overused=15290 overuse=15480 archfail=NA     seed 1
Info:     iter=13 wires=1381086 overused=16923 overuse=17139 archfail=NA
global check: 9 of 9 promoted clocks on a global network
```

The floorplan stays committed, because it is the first that places the merger and the SDRAM
controller between the sides, which the requirements ask for. Its best seed stalls within about 2,200
overused wires of the best seed of the two halves, and below their other seed.

## Heat map of the committed flow

Seed 1 was placed and routed once more with `--router2-heatmap`, and it repeated the first run's
overuse at every iteration (22,030, 18,844 and 17,231 at iterations 5 to 7), so the maps describe
that run. `scripts/heatmap_summary.py` now also reads the `placement.csv` of `scripts/pnr.sh`.

```
bash scripts/pnr.sh build/pnr11/netlist.json build/pnr14/seed_1 1 --router2-heatmap build/pnr14/heat/heat
python3 scripts/heatmap_summary.py build/pnr14/heat/heat 7 build/pnr14/seed_1/placement.csv
```

| Rows at iteration 7 | Count | Overuse per row | Per used logic tile |
|---|---|---|---|
| Block RAM rows (Y 22, 46, 70, 82) | 4 | 353 | |
| Rows beside a block RAM row | 8 | 466 | 4.07 |
| Rows beside a multiplier row (Y 10, 34, 58) | 6 | 426 | 3.72 |
| Other rows | 75 | 347 | 3.19 |

| Logic sites in use in a tile | 0 | 2 | 4 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|
| Tiles | 1,529 | 665 | 720 | 844 | 870 | 4,788 |
| Overuse per tile | 0.60 | 1.87 | 2.09 | 2.39 | 2.76 | 4.31 |

The rows beside the block RAM carry 28% more overuse per used tile than other rows, but the block
RAM rows and their neighbours hold only 15% of the overuse. The full tiles hold 59% of it, at 4.31
per tile against 2.76 or less for every other fill, although the design fills 71% of the sites.
Length-2 vertical wires lead (26%), then the tiles' own input wires (17%). The overuse lies in
columns 48 to 95 and rows 12 to 71, where the middle band meets the right half. So the stall
follows the tiles that the placer packs full more than the block RAM rows, and the next attempt
should measure how many inputs each full tile needs against the input wires of a logic tile, and test a
placement that leaves room in each tile.

## What failed or went unchecked

No seed routed, so there is no routed timing, hold, crossing or bitstream figure. The runs were
stopped after iterations 8 to 13, once the overuse rose again on every seed but seed 23. The clock
estimates after placement fell by up to 11 MHz against the two halves, because the regions hold
each side's units in fewer columns.
