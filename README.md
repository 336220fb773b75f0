# antipolo-fg frame grabber

A four-camera web inspection frame grabber for the LFE5U-85F-7BG554 (ECP5,
speed grade 7, CABGA554), written in SystemVerilog. Four line-scan heads of
4,096 pixels arrive over 7:1 LVDS. Each head's pixels are flat-fielded,
thresholded against a per-column background, run-length encoded and labelled.
Fragments are merged across the three seams, and one record per defect leaves
over gigabit Ethernet, which also carries the host's register bus. A stitched
8-bit history of the last 4,096 lines is kept in SDRAM for thumbnails.

The design is described in `doc/`: start with the Specification and the
Interface pages, then the Budgets, the Clock and reset plan, the Pin plan and
the unit design pages.

## Running

| Command | What it does | Time |
|---|---|---|
| `make test` | The CI test command: documentation check, lint, model tests, primitive model tests, pin check, unit testbenches, the short top-level run, the four-state Icarus run, whole-design synthesis, pack for the device, planted faults | about 23 minutes |
| `make model` | Murphi model check of the host control protocol (needs the `rumur` package) | about 3 minutes |
| `make coverage` | Line coverage of the RTL by the short top-level run, against 90% | about 5 minutes |
| `make netlist` | Smoke test of the synthesized netlist with the project's primitive models | about 15 minutes |
| `make pnr` | Full place and route on the committed seed, with the timing, hold and crossing checks and a placement map | an hour or more, see the known issues |
| `make seeds` | Place and route on four seeds side by side | as `make pnr` |
| `make full` | Everything of a release from a clean checkout: `test`, `model`, `coverage`, `netlist`, `seeds` and the long top-level run | several hours |

`.ci/run` installs what the tests import and calls `make test`. The reference
model runs on its own as
`PYTHONPATH=model python3 -m fgmodel run tests/cases/webs/<case>.json --out build/webs/<case>`.
Build products go to `build/`, which is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | The design, one folder per clock domain or function, and the top level |
| `constraints/` | Pin table, generated LPF, committed seed |
| `sim/ecp5/` | Behavioural models of the ECP5 primitives, for simulation only |
| `model/` | Bit-exact Python reference model and its tests, Murphi protocol model |
| `tests/` | Unit and top-level testbenches, test cases, planted faults |
| `scripts/` | Flow scripts and checks |
| `doc/` | Specification, interface, plans, budgets and design pages |
| `runs/` | Short records of the runs that decided something |

## Status

The figures below come from the commit and the runs named with them; `make test` ran from a clean clone of 69eb8b8 in 23 minutes. Every
target of the requirements stands as written; where one is not met, the known
issues say what limits it.

### Met

| Item | Figure | Run |
|---|---|---|
| Reference model on a full-width web of 11,400 lines holding every case | Pd 1.0, 33,398 records, 82 s | `runs/model_full_web.md` |
| Model tests | 223 passed | `make model-tests` at 69eb8b8 |
| Host protocol model check, and four broken variants each giving a counterexample | 2.3 million states, no error or deadlock | `runs/model_check.md` |
| Pin plan against the Trellis database, 202 ports with pin and I/O standard | 14 checks, including 13 broken copies that must fail | `make pins` at 69eb8b8 |
| Primitive models, DP16KD and MULT18X18D included | 9 tests, each also seen to fail | `make prims` at 69eb8b8 |
| Unit testbenches against the model and the interface page | label 94, pixel 27, link 85, host 139, memory 162 checks, 0 failed, no listed miss | `make units` at 69eb8b8 |
| Labeler worst line (512 runs against 512, against 2,500 label clocks) | 1,589 clocks | `tests/units/label/run.sh` at 69eb8b8 |
| Top-level run, real top at the bit level, 104 full-width lines with stalls, bit errors, a head unplugged, a link lost, domain resets and a +100 ppm PHY clock | 14 records matched the model record for record, the 5 of the lines around the label reset left out on both sides; 2,362 checks | `make top-short` at 69eb8b8 |
| Slowest record after the start of its close line | 1.02 line times (limit 8) | `make top-short` at 69eb8b8 |
| Line coverage of the RTL by the top-level run | 91.1% of 4,818 lines (target 90%) | `make coverage` at 69eb8b8 |
| Four-state Icarus run of the real top after reset | no unknown output or top-level state in 790 samples | `make xcheck` at 69eb8b8 |
| Smoke test on the synthesized netlist, with the project's DP16KD and MULT18X18D models | 2,052 checks passed, 3 records matched the model, 13 minutes | `make netlist` at 69eb8b8 |
| Whole-design synthesis and pack | TRELLIS_COMB 67,057 of 83,640 (80%), TRELLIS_FF 54,487, DP16KD 196 of 208, MULT18X18D 49 of 156, 166 I/O | `make synth pack` at 69eb8b8 |
| Planted faults (one in the constraints) | four caught (M01, M04, M06, M07); M02, M03 and M05 shown equivalent | `make mutants` at 69eb8b8 |
| Out-of-context timing, a third above the clock | pixel domain 141 MHz, correlators 141 MHz, link receivers 118 MHz, labeler 114 to 116 MHz, merger 103 to 112 MHz, host receive clock 201 to 215 MHz, host memory clock 169.6 to 180.7 MHz on four seeds | `runs/ooc_*.md` |

### Open

| Item | State |
|---|---|
| Full place and route | Five runs placed the design; none has routed. The best, with the floorplan, stalled at 14,883 overused wires (`runs/pnr_fifth.md`) |
| Timing closure on the full device | Not met. See the known issues |
| Out-of-context timing of the 125 MHz memory clock | Memory domain 153.9 to 155.9 MHz against 167 MHz on four seeds (`runs/ooc_memory.md`) |
| Thumbnails end to end | The host sends the cutter's groups, and the memory and host unit testbenches check their bytes. The top-level run has no SDRAM model, so thumbnails are not compared with the model there |
| Long top-level run of the full web | Not run (about 3 to 4 hours) |
| Second moments | A later release; their cost is derived in the budgets page |
| Setup UARTs, I2C and flash at the top level | Built and checked by the board testbench at the pins of `board_registers` (`tests/units/ports/run.sh`: 22 checks, 6 planted faults caught). The host testbench reads and writes the block's status, divisor and control registers over the control port with idle pins. The top-level run holds the serial-in pairs idle and has no flash or I2C model |

## Known issues

1. **Place and route.** No full place and route has routed yet. HeAP places the whole design in 26 to 42 minutes (the static placer's strict legalisation did not end), but router2 stalls: at about 25,000 overused wires without a floorplan on netlists at 84% and 80% of the LUT sites (`runs/pnr_fourth.md`), and at 14,883 with each side's head pipelines held on their half of the die (`runs/pnr_fifth.md`). The overuse is spread over the general wires of the whole die. Without a routed report there is no Fmax, hold, crossing-delay or bitstream figure for this design. The flow now applies the floorplan on every run. Three well-founded attempts have missed: the static placer with router1 (`runs/pnr_first.md`, `runs/pnr_second.md`), HeAP with router2 after two cuts of the label domain (`runs/pnr_third.md`, `runs/pnr_fourth.md`), and the floorplan (`runs/pnr_fifth.md`). What limits it is the wiring demand of the design at 80% fill.
2. **Timing.** After placement the pixel and label clocks reach 57 to 62 MHz and the memory clock 45 to 49 MHz (`runs/pnr_fourth.md`, `runs/pnr_fifth.md`), against 100, 75 and 125 MHz. These are nextpnr's estimates before routing, and the critical paths behind them are not known. Out of context every unit but the memory domain reaches a third above its clock. The memory domain is limited by chains of six or seven LUTs in the cutter's entry byte select and the writer's fill setup, front word select and line compare, and its pixel-clock side reaches 140 to 155 MHz on four seeds (`runs/ooc_memory.md`).
3. **Logic size.** The design uses about 80% of the LUT sites against the requirements' estimate of 53,100 LUTs (63%). The four labelers are still about 1.5 times their estimate and carry chains take about 17,000 sites. Nothing was padded or cut to match the estimate.
4. **Thumbnails lost without an entry.** Every lost thumbnail is counted in THUMBNAILS_DROPPED, and no dropped entry names a blob that asked for no thumbnail (memory testbench `queue_gaps`, host testbench `stream_off_thumbnails` and the reset cases). Two losses are counted without an entry, as the interface page states: a request that meets a full cutter queue while it cannot join the waiting drop run, and a thumbnail in flight at a memory reset. Under heavy overload most losses can be of the first kind (230 of 400 in `queue_gaps`). The cutter and the host are simulated together only in the top-level run, which has no SDRAM model yet.
5. **Thumbnail counter across resets.** THUMBNAILS_DROPPED is now kept through a memory domain reset and starts from 0 only at configuration, through the flip-flops' initial values, as SESSION does. No netlist run has checked those initial values.
6. **Label domain across a pixel reset.** A pixel domain reset alone keeps the applied seam offsets, so no seam jumps under the labelers (the pixel testbench's `reset_offsets` run shows it). The label domain still sees the line numbers start again from 0 under its open fragments, which close on the first line after the reset, and a reset that meets a line while its runs are being written to the run FIFO leaves the runs already read to be filed under that first line. The specification does not describe records across a pixel reset, the model makes records from the lines after it only, and no top-level run resets the pixel domain yet.
7. **Link training on silicon.** A receiver now locks only with at least 10 taps (250 ps) of margin on every lane, whatever mix of line and training words the head sends (link testbench, 20 returning-head runs, least margin 264 ps with pixels that copy the training word and 602 ps otherwise). The step down to the centre assumes that DELAYF moves to less delay with DIRECTION high, as the project's primitive model does. The testbench has no jitter, so how long a sweep point waits on a lane that sits on a bit edge in silicon is not known, and the 8-line-time lock limit rests on the simulated runs.
8. **Crossing check on routed delays.** The line number now crosses in a toggle handshake that no reset touches, and the register bridge keeps its held request and answer through a reset (crossing testbench, 0 wrong samples where the Gray crossing gave 22 to 89 a case). `scripts/cdc_check.py` checks every crossing of the clock plan's table by cell name, but it has run only on a hand-made report excerpt and a small routed design, because the full design has not routed.
9. **Planted faults.** M02, M03 and M05 were shown equivalent and stay listed: M02 skips the reset of a pipeline valid bit that is reloaded from a source held low in reset, M03's extra generate iteration writes past the end of an array, which simulation and synthesis drop, and M05's wrong-way count writes the same eight words twice. M02's line was rewritten for Icarus; its row now names the line that clears stage 1's valid bit, where its operator finds no constant, so it stays listed as equivalent and is not run.
10. **Label worst-line check.** The budgets page sets the line budget on the labeler's cycles and on the spacing of line ends, and allows the label domain two line times of latency, so the check judges those three figures (1,588, 2,406 and 3,456 clocks for the worst close line).
11. **Resource estimates.** The budgets page lists the measured LUT, EBR and multiplier use of every unit of the ab84e67 netlist against the requirements' estimates.
