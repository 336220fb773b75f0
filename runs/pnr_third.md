# Third full place and route, HeAP placement and router2

The design of commit c69ac81, the same netlist as the second run (TRELLIS_COMB 73,851 of 83,640,
88%), was placed with the HeAP placer and routed with router2 (`constraints/pnr_options`). Placement
finished on seed 1 in 73 minutes. Routing did not converge: after seven router2 iterations about
52,000 wires were still overused, and the count had stopped falling, so the run was stopped there.
No routed report, hold result or crossing result exists for this netlist.

## Commands

```
bash scripts/pnr.sh build/lead/synth3/frame_grabber.json build/pnr3/heap_s1 1
PNR_OPTIONS=<the options with --placer static> bash scripts/pnr.sh build/lead/synth3/frame_grabber.json build/pnr3/static_s3 3
```

A second HeAP seed and a HeAP run with `--placer-heap-beta 0.8` were started beside it and stopped
early to give the machine to seed 1. The static placer on seed 3 again entered strict legalisation
of 82,866 cells at 10.5% LUT overlap and had not left it after 70 minutes.

## Placement

```
Info: HeAP Placer Time: 3011.12s
Info:   of which strict legalisation: 2761.46s
Info: SA placement time 1375.03s
Info: Max frequency for clock                  '$glbnet$pixel_clock': 47.59 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                  '$glbnet$label_clock': 47.46 MHz (FAIL at 75.00 MHz)
Info: Max frequency for clock                '$glbnet$link_clock[0]': 61.53 MHz (FAIL at 80.01 MHz)
Info: Max frequency for clock                '$glbnet$link_clock[1]': 76.52 MHz (FAIL at 80.01 MHz)
Info: Max frequency for clock                 '$glbnet$memory_clock': 47.53 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rx_clock$TRELLIS_IO_IN': 176.27 MHz (PASS at 125.00 MHz)
```

The Fmax figures are nextpnr's estimates after placement. The picture (placement_third.png) is
nextpnr's own drawing of the used bels, which shows a uniform fill at this density. Later runs draw
a map of the units instead.

## Routing

| router2 iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| Overused wires | 118,947 | 81,818 | 63,218 | 54,922 | 51,683 | 50,939 | 52,235 |

## Cause and next step

Most of the placement time is strict legalisation, which finds a legal tile for each cell at high
fill. In the ECP5 placement checks of nextpnr, as read in an older version of its source, the
flip-flops of one tile must share a clock and an LSR net. The netlist has about 500 LSR nets, so the
fill that matters is likely higher than the LUT figure. The placement then spreads every unit at
close to full density, which leaves no spare routing and makes every fabric clock miss by half
after placement. The label domain was cut by 3,800 packed logic cells next (commit 103ce99), which
brings the fill to 84%, and that netlist is the fourth run.
