# Fourth full place and route, after two cuts of the label domain

Two netlists were placed with HeAP and routed with router2, without a floorplan: the design of
commit 103ce99 (labeler and merger timing work, 70,036 TRELLIS_COMB, 84%) on seeds 1 and 2, and the
design of commit ab84e67 (narrower fragment event, 66,642 TRELLIS_COMB, 80%) on seeds 1 and 2. They
placed in 42 and 26 minutes, against 73 in the third run. Neither routed: router2 came down to
about 25,000 overused wires within eight iterations on both netlists and then rose again, and the
runs were stopped after ten and eleven iterations. No routed report, hold result or crossing result
exists for either netlist.

## Commands

```
bash scripts/pnr.sh <103ce99 netlist> build/pnr4/heap_s1 1 --router2-heatmap build/pnr4/heap_s1/heat
bash scripts/pnr.sh <103ce99 netlist> build/pnr4/heap_s2 2
bash scripts/pnr.sh <ab84e67 netlist> build/pnr5/s1 1 --router2-heatmap build/pnr5/s1/heat
bash scripts/pnr.sh <ab84e67 netlist> build/pnr5/s2 2
```

Seed 1 of the first netlist stopped in placement, because HeAP gives up on a cell after a number
of attempts that depends on the netlist, here 10,000:

```
ERROR: Unable to find legal placement for cell 'seam_correlators.g_seam[0].correlator.product[7]_TRELLIS_FF_Q_22'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

That flip-flop has an LSR net of its own, a synchronous clear that Yosys found in the product
register. `--placer-heap-cell-placement-timeout 0` is in the committed options since then, and the
rerun of seed 1 placed. Seed 2 of the second netlist was stopped in placement to free the machine.

## Placement and routing

| Figure | 103ce99, seed 2 | ab84e67, seed 1 |
|---|---|---|
| TRELLIS_COMB | 70,036 (84%) | 66,642 (80%) |
| HeAP time, of it strict legalisation | 1,478 s, 1,183 s | 592 s, 427 s |
| Annealing after HeAP | 1,056 s | 981 s |
| pixel, label, memory clock after placement | 54.2, 49.6, 44.1 MHz | 62.3, 61.7, 44.7 MHz |
| link_clock 0 and 1 after placement | 85.7, 85.2 MHz | 64.0, 101.9 MHz |
| Overused wires, router2 iterations 1, 3, 5, 8 | 103,796, 47,221, 30,671, 25,306 | 100,384, 46,721, 30,241, 25,299 |
| Last iteration run | 11, 26,632 | 10, 26,948 |

The 4% fewer logic cells of the second netlist made almost no difference to routing. The router's
heat map of iteration 7 spreads the overuse over the length-2 and length-6 wires and the tile input
wires of the whole die rather than one spot:

```
WIRE_TYPE_V02   6,705 overused    WIRE_TYPE_H02   3,413
WIRE_TYPE_NONE  4,421             WIRE_TYPE_V06   2,373
WIRE_TYPE_H06   3,527             WIRE_TYPE_H01   2,079
```

## Cause and next step

The map of the units (placement_fourth.png, the second netlist on seed 1) shows that HeAP spread
each head's pipeline over the die. The pixel logic of heads 2 and 3 sits at the top left, while
their link receivers are at the bottom right next to bank 3, and the correlators fill the left
middle. Every link FIFO, run FIFO and history stream of those heads crosses the die, which uses the
long wires that routing runs short of, and the memory clock is at 45 MHz after placement on both
netlists. The next runs keep each side's link receivers, pixel heads, run FIFOs, labelers and outer
correlator on their own half of the die (constraints/floorplan.py), and try the netlist without
`-nowidelut`, whose LUT5 and LUT6 use the slice's own multiplexers instead of general routing.
