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
| `make test` | The CI test command: documentation check, lint, model tests, primitive model tests, pin check, unit testbenches, the short top-level run, whole-design synthesis, pack for the device, planted faults | about 22 minutes |
| `make model` | Murphi model check of the host control protocol (needs the `rumur` package) | about 3 minutes |
| `make pnr` | Full place and route on the committed seed, with the timing, hold and crossing checks and a placement picture | 30 to 60 minutes |
| `make seeds` | Place and route on four seeds side by side | about an hour |
| `make full` | Everything of a release from a clean checkout: `test`, `model`, `seeds` and the long top-level run | several hours |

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

The figures below come from commit `ab86b1a` (its RTL is that of `c69ac81`) and the runs named with them.
Every target of the requirements stands as written; where one is not met,
the known issues say what limits it.

### Met

| Item | Figure | Run |
|---|---|---|
| Reference model on a full-width web of 11,400 lines holding every case | Pd 1.0, 33,398 records, 82 s | `runs/model_full_web.md` |
| Model tests | 214 passed | `make model-tests` |
| Host protocol model check, and four broken variants each giving a counterexample | 2.3 million states, no error or deadlock | `runs/model_check.md` |
| Pin plan against the Trellis database, 202 ports with pin and I/O standard | 14 checks, including 13 broken copies that must fail | `make pins` |
| Primitive models | 7 tests, each also seen to fail | `make prims` |
| Unit testbenches against the model and the interface page | label 90, pixel 25, link 65, host 112 checks, 0 failed | `make units` |
| Labeler worst line (512 runs against 512, against 2,500 label clocks) | 1,605 clocks | `tests/units/label/run.sh` |
| Top-level run, real top at the bit level, 104 full-width lines with stalls, bit errors, a head unplugged, a link lost, domain resets and a +100 ppm PHY clock | 14 records matched the model record for record, the 5 of the lines around the label reset left out on both sides; 2,362 checks | `make top-short` |
| Slowest record after the start of its close line | 1.01 line times (limit 8) | `make top-short` |
| Whole-design synthesis and pack | TRELLIS_COMB 73,851 of 83,640 (88%), DP16KD 192 of 208, MULT18X18D 49 of 156, 166 I/O | `make synth pack` |
| Planted faults (one in the constraints) | four caught (M01, M04, M06, M07); M02, M03 and M05 shown equivalent | `make mutants` |
| Out-of-context timing, a third above the clock | pixel domain 141 MHz, correlators 141 MHz, link receivers 118 MHz | `runs/ooc_*.md` |

### Open

| Item | State |
|---|---|
| Timing closure on the full device | Not met. See the known issues |
| Thumbnails to the host | The cutter is built and smoke-tested outside the repository's tests; the host interface does not yet take its stream |
| History writer and SDRAM controller | Built and smoke-tested against the model outside the repository's tests; no committed unit testbench and no SDRAM model in the top-level run |
| Four-state Icarus run | Fails: Icarus 13 does not compile the assignment patterns of the label RTL and the run encoder |
| Smoke test on the synthesized netlist | Fails: the netlist answers ARP but no control request; Yosys's DP16KD simulation model is empty and no MULT18X18D model exists in `sim/ecp5` |
| Line coverage | 91.0% of lines, measured on an earlier revision of the RTL; not rerun on this commit |
| Long top-level run of the full web | Not run (about 3 to 4 hours) |
| Second moments | A later release; their cost is derived in the budgets page |
| Setup UART to the heads, I2C, flash and debug UART | Not built; the pins are driven idle |

## Known issues

1. **Timing.** No place and route of this design has finished yet. The first full run, on the design before the label domain was shrunk, filled 94% of the LUT sites, missed every fabric clock after placement (pixel 51, label 38, memory 85 MHz at best) and did not route on four seeds (`runs/pnr_first.md`). A second run on this design (88% of the LUT sites) did not finish placement: the static placer's legalisation ran for over an hour on two seeds (`runs/pnr_second.md`). The label domain is the slowest clock: out of context the labeler reaches 81 MHz and the merger 87 MHz, short of the 100 MHz aim. The host's memory clock reaches 144 to 150 MHz and the memory domain 117 to 126 MHz against 167 MHz. No floorplan is applied yet.
2. **Logic size.** The design uses about 88% of the LUT sites against the requirements' estimate of 53,100 LUTs (63%). The label domain is about 1.7 times its estimate and carry chains take about 17,500 sites. Nothing was padded or cut to match the estimate.
3. **Seam slot allocation.** The labeler RTL takes seam slots at the end of a line, after the line's unions, because the seam positions arrive with the end-of-line entry. The specification and the model take them as each run is processed. The records differ only when all 64 slots of a labeler are in use and seam fragments merge within the line; no test has produced that case.
4. **Relock on a marginal tap.** If a head keeps sending lines while its receiver retrains, the receiver can lock on a tap with less than a quarter bit of margin (236 ps in one link testbench run). The interface asks a returning head for two line times of training words, which avoids it.
5. **Line number crossing.** The line number crosses to the memory domain in Gray code. A pixel domain reset makes it jump, and it can be sampled wrong for one memory clock then.
6. **Planted faults.** M02, M03 and M05 were shown equivalent and stay listed: M02 skips the reset of a pipeline valid bit that is reloaded from a source held low in reset, M03's extra generate iteration writes past the end of an array, which simulation and synthesis drop, and M05's wrong-way count writes the same eight words twice.
7. **Label worst-line check.** The first version of the label testbench failed a line whose first run to line end took more than 2,500 clocks. The budgets page sets the line budget on the labeler's cycles and on the spacing of line ends, and allows the label domain two line times of latency, so the check now judges those three figures (1,604, 2,420 and 3,483 clocks for the worst close line).
8. **Resource estimates.** The budgets page lists the measured LUT, EBR and multiplier use of every unit against the requirements' estimates.
