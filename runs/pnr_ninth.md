# Ninth place and route: what stalls router2

These runs are experiments, not the product flow. They were made to find out whether router2 stalls
on wiring demand or on timing criticality, on the netlist of commit f7ae308 (59,586 TRELLIS_COMB,
71%, 52,391 flip-flops, 196 DP16KD), seed 1, three threads each. Every run was routed until router2
had gone 15 iterations without a new fewest count of overused wires, which `scripts/route_watch.py`
now watches for in `scripts/pnr.sh`.

## The committed floorplan no longer legalises

With the three side-by-side regions of `runs/pnr_seventh.md`, HeAP printed `Running main analytical
placer` and nothing more for 35 minutes on four runs, and the static placer stayed in `Strict
legalising` as long. The committed option `--placer-heap-cell-placement-timeout 0` lets the
legaliser try one cell for ever. With a finite count of 10,001 attempts each floorplan stops with
the cell it could not place:

| Regions | Placer | Result |
|---|---|---|
| Left 0 to 54, middle 55 to 71, right 72 to 126 | HeAP | `seam_correlators.g_seam[2]...a_buffer.write_enable...$CCU2_COMB0` not placed |
| Middle 55 to 71 alone | HeAP | `crossing.record_fifo.write_pointer_at_read...` not placed |
| Middle 48 to 78 alone | HeAP | `seam_correlators.g_seam[1].correlator.b_clear_TRELLIS_FF_Q` not placed |
| Middle 48 to 78 alone | static | legalised, placed in 11 minutes |
| None | HeAP | placed, iteration 1 in under 3 minutes |

The netlist of 829a4ea placed with the three regions (seventh run), and the same HeAP command on that
netlist reached its first iteration again here, so the change came with the netlist of d028ae6. The
floorplan now holds only the middle band of columns 48 to 78 for the merger, the middle correlator,
the record FIFO and the SDRAM controller, and the flow uses the static placer.

## HeAP's density option

`--placer-heap-beta` gave the same overuse at every iteration in the fifth run. On the pixel domain
alone (25,745 cells, out of context, seed 1), beta 0.5 and 0.9 gave the same wire length at every
HeAP iteration and put every cell on the same site. nextpnr's HeAP source reads beta in one place:
it stops the growth of a spreading region around over-filled tiles once the region's fill is below
beta. It does not bound the fill of a tile after legalisation or annealing, and in these runs no
region stopped on it, so the option cannot leave room in each tile.

The static placer leaves more room. Of the logic tiles in use, 42.7% (static, timing off) and 44.2%
(static) were full against 48.8% and 50.7% for HeAP:

| Run | Tiles with COMB | COMB per tile | Full tiles |
|---|---|---|---|
| HeAP, timing-driven | 9,699 | 6.14 | 50.7% |
| HeAP, timing off | 9,758 | 6.11 | 48.8% |
| Static, timing-driven | 10,048 | 5.93 | 44.2% |
| Static, timing off | 10,123 | 5.89 | 42.7% |

## Timing criticality stalls the router

| Run | Placer, floorplan | Timing-driven | Clocks after placement, pixel, label, memory (MHz) | Fewest overused wires | Stopped at |
|---|---|---|---|---|---|
| base | HeAP, none | yes | 57.2, 60.0, 46.9 | 12,998 (11) | 21, by hand, at 27,290 |
| notmd | HeAP, none | no | 47.9, 39.8, 45.7 | 14,196 (9) | 18, by hand, at 30,949 |
| static | static, middle band | yes, clocks at half rate | 48.2, 55.2, 54.3 | 11,950 (10) | 20, by hand, at 22,140 |
| snotmd | static, middle band | no | 42.7, 40.9, 61.7 | 170 (37) | 53 |

```
iter=20 overused=513   iter=25 overused=322   iter=30 overused=234   iter=37 overused=170
iter=45 overused=216   iter=50 overused=275   iter=53 overused=359
route_watch: 15 iterations without a new minimum after iteration 37 (170 overused wires), stopping process
```

With timing-driven placement and routing off, the static placement fell from 89,150 overused wires
to 170, where the three timing-driven runs and HeAP without timing stalled between 11,950 and 14,196
and climbed again. The stall is therefore timing criticality on top of a placement that leaves
fewer full tiles, not wiring demand alone. Clocks at half rate do not lower the criticality: a HeAP
run with them gave the same wire length as the timing-driven one at each of its first 14 iterations
and was stopped, and the static run with them stalled like the others, so nextpnr weighs each path
against the worst slack of its clock rather than against the clock period. The timing-off run still ended
at 170 overused wires with its overuse rising, so the routed critical paths were not reached here.

## What failed or went unchecked

The two HeAP runs and the timing-driven static run were stopped by hand 10, 9 and 10 iterations
after their fewest overuse, with the count rising at every iteration, to give their cores to the
next runs, so they did not reach the 15 iterations of the rule. The static run's iterations had
grown to over 15 minutes each.

No run routed, so there is no routed timing, hold, crossing or bitstream figure. The static and
timing-off runs used the clocks at half rate (references at 20 MHz), which changes only the reported
figures when timing is off. The two HeAP runs had no floorplan. Seeds other than 1 were not run.
The placement picture is `placement_ninth.png` (static, timing off).
