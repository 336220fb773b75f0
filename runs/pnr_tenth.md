# Tenth place and route: three design changes at the measured cause

Each run used the flow of commit cc4c1ab, where the floorplan check still judged the centroids of two
heads together (it failed the long paths run on heads 2 and 3 at column 56.9): the static placer, which left the fewest full tiles in the
ninth run, the middle band floorplan, router2, seed 1, three threads, and `scripts/route_watch.py`
stopping router2 after 15 iterations without a new fewest overuse. The changes are cumulative, in
the order they landed, so each run adds one change to the one before.

| Run | Commit | Change | COMB, FF, DP16KD | Full tiles | Pixel, label, memory clock after placement (MHz) | Fewest overused wires, timing-driven | Fewest, timing off |
|---|---|---|---|---|---|---|---|
| Ninth, static | f7ae308 | none | 59,586, 52,391, 196 | 44.2% | 48.2, 55.2, 54.3 (at half rate) | 11,950 (10) | 170 (37) |
| Block RAM and flip-flops | 4963b4e | two-line accumulator bound, correlator ring in LUT RAM | 61,959, 48,773, 188 | 45.6% | 50.7, 51.0, 65.4 | 9,873 (11) | 4,351 (13) |
| Long paths | 6725cd7 | memory domain pipelined to 165 to 173 MHz out of context | 62,035, 49,227, 188 | 46.1% | 48.9, 50.1, 77.2 | 6,892 (14) | not run |
| Reset distribution | 2bb6765 | reset trees, leaves of 256 loads at most, labeler walk registered | 62,127, 49,449, 188 | 46.0% | 58.1, 63.1, 62.6 | 13,061 (11) | 10,458 (10), stopped by hand at 18 |

```
block RAM and flip-flops  iter=11 overused=9873    iter=26 overused=30790
route_watch: 15 iterations without a new minimum after iteration 11 (9873 overused wires), stopping process
long paths                iter=14 overused=6892    iter=29 overused=25221
route_watch: 15 iterations without a new minimum after iteration 14 (6892 overused wires), stopping process
reset distribution        iter=11 overused=13061   iter=21 overused=27198
```

The first two runs ended by the watcher's rule. The reset distribution run was stopped at the
landing time after iteration 21, ten iterations after its fewest overuse, with the count rising at
every iteration since; its iterations had grown to over ten minutes each.

## What each change moved

The block RAM and flip-flop change took 8 DP16KD and 3,618 flip-flops out of the netlist, most of
them the correlator rings' 4,608 flip-flops that each took their D from another flip-flop, for 2,373
more logic cells. The timing-driven stall fell from 11,950 to 9,873 overused wires, while the run
without timing, which reached 170 on the ninth netlist, stalled at 4,351.

Cutting the memory domain's long paths raised its clock after placement from 65.4 to 77.2 MHz and
brought the stall down to 6,892, the fewest of any timing-driven run so far. The pixel and label
clocks stayed near 50 MHz, against 100 and 75 MHz, so the router still weighs most of their nets as
critical.

The reset trees cut the largest reset net from 4,150 pins to at most 256 on every leaf but the five
listed ones, and the registered walk columns raised the label clock after placement to 63.1 MHz. The
stall rose to 13,061, and the run without timing stalled at 10,458. Every leaf is a reset net of its
own, and nextpnr allows one reset net in each logic tile, so 62 leaves split flip-flops that one
domain reset used to let share a tile. The single seed does not separate that from placement noise.

## Floorplan check

With no side regions the static placer splits heads across the die. The per-unit check of
`scripts/floorplan_check.py` fails every run here, for example on the reset distribution run:

```
floorplan check: pixel head 3 1% of 4372 cells on the right half, centroid at column 25.5, FAILED
floorplan check: labeler 3 23% of 7002 cells on the right half, centroid at column 54.3, FAILED
floorplan check: seam 0-1 correlator 0% of 5522 cells on the left half, centroid at column 84.4, FAILED
floorplan check: SDRAM controller centroid at column 74.5, row 9.2, 526 cells, 30 outside columns 48 to 78, FAILED
```

Side regions were tried again with the static placer on the netlist of 2bb6765: columns 0 to 47 and
79 to 126 for the pipelines beside the band of 48 to 78. The placer spread the cells and then stayed
in `Strict legalising 549 cells...` for over 15 minutes, as it did with the side regions of the
ninth run, and was stopped. No side regions that legalise are known yet.

## What failed or went unchecked

No run routed, so there is no routed timing, hold, crossing or bitstream figure, and the critical
paths behind the clocks after placement are still not known. Only seed 1 was run. The long paths
change had no run without timing.
