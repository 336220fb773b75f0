# Eighth full place and route, with the labelers cut by a quarter

The labelers were cut from 4,987 to 3,689 logic sites each without changing a record
(`runs/ooc_label_second.md`), and the netlist of commit 829a4ea (which also holds the board's slow
interfaces, the link trainer's margin check and the DCCA buffers that give every clock a global
network) packs into 59,469 TRELLIS_COMB, 71% of the device against 76% in the sixth run. It was
placed on seeds 1 and 11 with the two-half floorplan of the sixth run, so that only the netlist
changed. Router2 stalled as before, at 13,107 overused wires at best against 13,182 in the sixth
run. Five points less fill bought nothing at the stall, so the fill of the LUT sites is not what
limits routing at this level.

## Commands

```
make synth                                                    # 829a4ea, build/pnr11/netlist.json
PNR_OPTIONS=<committed options, --threads 2> bash <tree with the 182edbb floorplan>/scripts/pnr.sh \
  build/pnr11/netlist.json build/pnr12/seed_<s> <s>           # s = 1, 11
```

## Results

| Figure | Sixth run, seed 1 | Sixth run, seed 11 | Eighth, seed 1 | Eighth, seed 11 |
|---|---|---|---|---|
| TRELLIS_COMB | 63,645 (76%) | 63,645 | 59,469 (71%) | 59,469 |
| TRELLIS_FF | 54,487 | 54,487 | 52,930 | 52,930 |
| HeAP, annealing (s) | 1,976, 825 | 1,890, 871 | 823, 721 | 1,000, 650 |
| pixel, label, memory clock after placement (MHz) | 66.1, 54.5, 45.4 | 65.5, 54.0, 51.0 | 62.9, 54.2, 50.6 | 58.2, 53.6, 52.1 |
| Overused wires, iteration 1, 3, 5, 7 | 96,867, 39,902, 22,155, 16,087 | 97,330, 40,750, 23,421, 17,228 | 91,995, 38,519, 22,185, 16,910 | 91,943, 37,462, 20,812, 15,370 |
| Fewest overused wires | 13,182 (11) | 15,176 (10) | 15,475 (10) | 13,107 (11) |
| Clocks on a global network | 8 of 9 | 8 of 9 | 9 of 9 | 9 of 9 |

```
Info:     iter=11 wires=1367339 overused=13107 overuse=13314 archfail=NA     seed 11
Info:     iter=12 wires=1370623 overused=13336 overuse=13560 archfail=NA
global check: 9 of 9 promoted clocks on a global network
```

## Cause and next step

The overuse at every iteration is within a few percent of the sixth run's, with 4,176 fewer
logic sites and 1,557 fewer flip-flops. What the two netlists share is the block RAM: 196 of the
208 DP16KD (94%), whose words of 36 to 228 bits bring up to about a hundred signals into each
block. The cause record found 34% more overuse per used logic tile beside the block RAM rows and
41% more beside the multiplier rows, and length-2 vertical wires leading the overuse. The next
attempt must measure the overuse next to the block RAM rows on this netlist and cut the block RAM
count, where the largest users are the labelers (72), the flat-field coefficients (32), the run
FIFOs (20) and the background memories (16).

The placement (placement_eighth.png, seed 11) again has the merger at the top right and the SDRAM
controller at the top left, and `scripts/floorplan_check.py` fails on it, as it must with this
floorplan.

## What failed or went unchecked

Neither seed routed, so there is no routed timing, hold, crossing or bitstream figure. Seeds 23 and
37 were not run with this floorplan. The runs were stopped after iterations 11 and 12.
