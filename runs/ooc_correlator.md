# Out-of-context timing of the overlap correlators

The three correlators (`correlators`) were placed and routed out of context at 133 MHz, which is
the 100 MHz pixel clock times 4/3. The last run meets it after routing at 141.10 MHz. It took six
runs of the whole unit and several of one correlator to get there, and every fix is in the design
as it stands.

## Commands

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v;
          read_slang --top correlators rtl/common/fg_pkg.sv rtl/pixel/pixel_ram.sv
          rtl/pixel/overlap_correlator.sv rtl/pixel/correlators.sv;
          synth_ecp5 -nowidelut -top correlators -json build/correlator/correlators.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/correlator/correlators.json
             --out-of-context --freq 133 --placer static
             --report build/correlator/correlators_report.json
```

The cell library is read first because the multipliers are instantiated with parameters, as the
synthesis script of the whole design does.

## Result

| Resource | Used | Per correlator | Budget for three |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 8,323 | about 2,770 | 7,500 LUTs |
| TRELLIS_FF | 12,564 | about 4,190 | |
| DP16KD | 9 | 3 | 12 |
| MULT18X18D | 33 | 11 | 48 |

```
Info: Max frequency for clock 'clock': 141.10 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  0.46  0.46 Source g_seam[1].correlator.shift_step_TRELLIS_FF_Q.Q
Info:      setup  0.36  7.09 Source g_seam[1].correlator.tolerance_TRELLIS_FF_Q_1.LSR
```

The logic is over the LUT estimate by about 11%. Yosys counts 3,119 LUT4 and 2,169 CCU2C, and each
carry cell takes two of the comb cells, so the adders and comparators make up about half. The
flip-flop count is high because the ring of window sums alone holds 1,584 per correlator.

## Cause and fix

| Run | Fmax | Critical path |
|---|---|---|
| 1, three correlators | 98.42 MHz | Ring position adder, unload decision, 363 lane multiplexers |
| 2, one correlator | 118.58 MHz | 48-bit compare into the peak register enable |
| 3, one correlator | 128.65 MHz | Unregistered MULT18X18D, 3.50 ns plus 3.6 ns of routing |
| 4, three correlators | 129.94 MHz | The same multiplier path |
| 5, three correlators | 135.23 MHz | 48-bit runner-up compare |
| 6, three correlators | 126.90 MHz | Read address through the RAM collision bypass |
| 7, three correlators | 141.10 MHz | Right shift of the gain tolerance |

In the first run the unload of the lanes was decided from an adder on the ring position, and the
result drove the select of every lane sum. The ring position that is due two clocks later is now
a counter of its own, the unload flag is a register, and the 32-bit window checks of a new line
are registered one state before they are used.

The peak search compared a 48-bit candidate with the peak and loaded the peak in the same clock.
It now takes every other ring entry, which still visits all 33 in two turns because the ring
length is odd. The compare is registered and the load follows in the next clock. From run 5 on,
the compare is also split into two 24-bit halves.

Yosys maps `*` to a MULT18X18D with no registers and does not pack the flip-flops around it. The
multiplier alone takes 3.50 ns, and the routing into and out of the DSP row took 1.35 to 2.39 ns
on each side, so the path failed or passed depending on placement. Each lane now instantiates the
MULT18X18D with its input and output registers, and the lanes were made systolic (B moves two
registers per lane and A one), so no register drives more than one multiplier. nextpnr times
the registered DSP with its own delays, and multiplier paths have not appeared since.

Run 6 failed on logic that Yosys adds to `ram_sdp` to return old data when a read and a write
meet on one address. The correlator never reads and writes one address in the same clock, so its
buffers now use `pixel_ram`, which leaves that check out.

## Not checked

Hold time was not reported in these runs. The full design will place the correlators next to
the rest of the pixel domain, which these runs leave out. Whether the seam 1-2 correlator meets
timing in the middle of the die, as the floorplan places it, is only known from the full run.

## LUT RAM ring

The 33 x 48-bit ring of window sums was moved from 1,584 shifting flip-flops into LUT RAM with a
head pointer (`window_ring`). One correlator (`overlap_correlator`, seam 0) was synthesized on its
own and placed and routed out of context on seeds 1, 2 and 3, two runs at a time, before and after
the change. The shifting ring is commit fdbb8ba, and the LUT RAM ring with its registered read is
commit e86fa0e. A first form with an asynchronous read straight into the adder was run from an
uncommitted copy.

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v;
          read_slang --top overlap_correlator rtl/common/fg_pkg.sv rtl/common/ecp5_blackboxes.sv
          rtl/pixel/pixel_ram.sv rtl/pixel/window_ring.sv rtl/pixel/overlap_correlator.sv;
          synth_ecp5 -nowidelut -top overlap_correlator -json build/ooc/after/correlator.json; stat"
nice -n 10 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/ooc/after/correlator.json
             --out-of-context --freq 133 --placer static --threads 1 --seed N
             --report build/ooc/after/report_seedN.json
```

The commands are those above with the correlator as the top and a seed given, where the earlier
runs gave none. The primitive declarations now sit in `ecp5_blackboxes.sv`, which must be read as
well, and `window_ring.sv` is left out for the shifting ring.

| Ring | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | TRELLIS_COMB | TRELLIS_RAMW | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|---|
| Shifting (fdbb8ba) | 1,051 | 723 | 0 | 4,188 | 2,787 | 0 | 150.35 | 154.46 | 153.21 |
| LUT RAM, read into the adder | 1,134 | 723 | 36 | 2,604 | 3,086 | 36 | 109.81 | 114.88 | 113.65 |
| LUT RAM, registered read (e86fa0e) | 1,143 | 726 | 36 | 2,658 | 3,105 | 36 | 154.85 | 150.15 | 152.65 |

Fmax is in MHz after routing, against 133 MHz. LUT4, CCU2C and DPR16X4 are from Yosys `stat`,
and TRELLIS_FF, TRELLIS_COMB and TRELLIS_RAMW from the nextpnr utilisation.

The first form failed on every seed. Its path ran from the head pointer through the LUT RAM
read, the two LUTs of the three-bank select, the 48-bit adder and the replace select into the
RAM write data:

```
Info:   clk-to-q  0.46  0.46 Source ring.head_index_TRELLIS_FF_Q_4.Q
Info:      logic  0.21  1.69 Source ring.sums.0.0$DPRAM_COMB3.F
Info:      logic  0.21  3.61 Source head_entry_LUT4_Z_13.F
Info:      logic  0.35  6.92 Source addend_replace_LUT4_C_D_CCU2C_S1$CCU2_COMB1.F
Info:      setup  0.00  9.11 Source ring.sums.0.11$DPRAM_COMB3.WD
Info: 3.43 ns logic, 5.68 ns routing
ERROR: Max frequency for clock 'clock': 109.81 MHz (FAIL at 133.00 MHz)
```

The ring now reads the entry after the head one clock early into a 48-bit register, from a
third pointer that runs one entry ahead. That entry was last written 32 clocks before, so no
bypass is needed, and the function is unchanged. The adder path starts at a register, and the
ring is no longer the worst path on any seed. Seed 1 ends in the gain comparison and seeds 2 and 3
in the read address of the column totals:

```
Info:   clk-to-q  0.46  0.46 Source left_high_TRELLIS_FF_Q_30.Q
Info:      setup  0.00  6.46 Source step_less_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clock': 154.85 MHz (PASS at 133.00 MHz)        seed 1
Info:   clk-to-q  0.46  0.46 Source peak_index_TRELLIS_FF_Q_4.Q
Info:      setup  0.19  6.66 Source column_totals.memory.0.0.ADB12
Info: Max frequency for clock 'clock': 150.15 MHz (PASS at 133.00 MHz)        seed 2
```

Against the shifting ring, the correlator has 1,530 fewer flip-flops, 318 more TRELLIS_COMB and
36 TRELLIS_RAMW, about 390 LUT sites in all. Synthesized alone, `window_ring` takes 36 DPR16X4,
159 LUT4, 33 CCU2C and 66 flip-flops. In the Yosys netlist the flip-flops whose D comes from
another flip-flop fall from 2,591 to 1,055.

The whole design was also synthesized and packed with `make synth pack`, which uses the project's
carry map, at commit 9030092 and at fdbb8ba. With the three new rings it packs into 47,801
TRELLIS_FF (52,391 before), 60,595 TRELLIS_COMB (59,586) and 758 TRELLIS_RAMW (650), so the
correlators give up 4,590 flip-flops for about 1,230 LUT sites.

### Not checked

Hold time is not reported by these runs. The three correlators together (`correlators`) and the
whole design were not placed and routed with the new ring, so the effect on the full run and on
the middle correlator is not known. The ring's own path delay is only bounded by the worst path of each run
(6.66 ns at most), because nextpnr reports one path per clock.
