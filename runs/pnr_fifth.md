# Fifth full place and route, with the floorplan

The ab84e67 netlist (66,642 TRELLIS_COMB, 80%) was placed on seed 1 with `constraints/floorplan.py`,
which keeps each side's link receivers, pixel heads, run FIFOs, labelers and outer correlator on
their own half of the die. The same netlist synthesized without `-nowidelut` was placed the same
way. The floorplan cut the router's overuse by two fifths at every iteration, but router2 still
stalled, at 14,883 overused wires, and rose again after its tenth iteration. The netlist with wide
LUTs did worse. No run routed, so no routed report, hold result or crossing result exists.

## Commands

```
# options: constraints/pnr_options plus --pre-place constraints/floorplan.py
PNR_OPTIONS=<options> bash scripts/pnr.sh <ab84e67 netlist> build/pnr6/fp_s1 1
PNR_OPTIONS=<options> bash scripts/pnr.sh <ab84e67 netlist, no -nowidelut> build/pnr6/wide_fp_s1 1
PNR_OPTIONS=<options> bash scripts/pnr.sh <ab84e67 netlist> build/pnr6/fp_b80_s1 1 --placer-heap-beta 0.8
```

The run with `--placer-heap-beta 0.8` gave the same post-placement Fmax and the same overuse at
each of its twelve router2 iterations as the floorplanned run without it, so that option had no
effect here, and the run was stopped.

## Results

| Figure | No floorplan (fourth run) | Floorplan | Floorplan, wide LUTs |
|---|---|---|---|
| TRELLIS_COMB | 66,642 | 66,642 | 69,169 (83%) |
| HeAP time, of it strict legalisation | 592 s, 427 s | 1,022 s, 772 s | 1,238 s, 996 s |
| pixel, label, memory clock after placement | 62.3, 61.7, 44.7 MHz | 56.8, 57.7, 49.2 MHz | 56.3, 58.5, 49.3 MHz |
| link_clock 0 and 1 after placement | 64.0, 101.9 MHz | 75.6, 79.5 MHz | 58.6, 73.6 MHz |
| Overused wires, router2 iterations 1, 3, 5, 7 | 100,384, 46,721, 30,241, 25,861 | 97,142, 41,018, 22,983, 17,066 | 104,895, 49,112, 32,766, 29,016 |
| Fewest overused wires | 25,299 (iteration 8) | 14,883 (iteration 10) | not reached, stopped at 7 |

The map (placement_fifth.png) shows the two halves held: heads 0 and 1 with their labelers, pixel
logic and seam-0 correlator on the left, heads 2 and 3 on the right. The merger, memory domain and
host were left free, and HeAP put the merger at the top right, the memory domain at the top left
next to banks 0 and 7, and the host across the right side below bank 2.

## Cause and next step

Shorter nets between each head's units freed enough wire to halve the stall point, which confirms
that the overuse comes from wiring demand across the whole die. The fabric clocks are still at
about half their frequency after placement, and without a routed report the critical paths are not
known. A placement with `--no-route --report` writes no timing section. The floorplanned placement
of seed 1 was therefore written with `--write` and routed on its own with router1
(`--no-pack --no-place`), which lets both routers be tried on one placement. After ten minutes
router1 still had 275,139 of its 293,153 arcs to route in its first pass, and its result was not
in when this record was written. The wide-LUT netlist takes 2,500 more logic cells and more wire, so `-nowidelut`
stays.
