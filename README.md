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
| `make test` | The CI test command: documentation check, lint, model tests, primitive model tests, pin check, carry map proof, unit testbenches, the short top-level run and the power-up run after it, the four-state Icarus run, whole-design synthesis, the reset load check, pack for the device, planted faults, three stages at a time | about 10 to 20 minutes, by machine load |
| `make model` | Murphi model check of the host control protocol (needs the `rumur` package) | about 3 minutes |
| `make powerup` | The short run's program started from random register values on four seeds, reading the values kept from configuration before any write and playing 12 lines through the unity coefficients | about 2 minutes, 3 with the build |
| `make coverage` | Line coverage of the RTL by the short top-level run, against 90% | about 5 minutes |
| `make netlist` | Smoke test of the synthesized netlist with the project's primitive models | about 17 minutes |
| `make xnetlist` | Four-state Icarus run of the synthesized netlist from an unknown start, with the pins of the power-up run up to the first register reads, no unknown output after reset and SESSION and THUMBNAILS_DROPPED read as known values | 40 to 60 minutes, most of it the Icarus build |
| `make resets` | Top-level runs that reset the memory domain alone and the pixel domain alone with every seam at +16, and that stop PLL LL's reference for 10 us in mid-line, watching every FIFO port | about 10 minutes |
| `make long` | Full-length top-level runs at 30,000 lines a second: 5,000 lines of the full web and the three burst webs | two hours or more |
| `make pnr` | Full place and route on the committed seed, with the timing, hold and crossing checks and a placement map | an hour or more, see the known issues |
| `make seeds` | Place and route on four seeds side by side | as `make pnr` |
| `make full` | Everything of a release from a clean checkout: `test`, `model`, `coverage`, `netlist`, `xnetlist`, `resets`, `long` and `seeds` | several hours |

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

Every target of the requirements stands as written; where one is not met, the known issues say what
limits it. Each figure names the commit or run that made it. `make test` passed from a clean clone of
da743bc with an empty HOME (`.ci/run`) in 7 minutes (420 s of wall time, three stages at a time): units 673, short run 2,919,
power-up 2,204 checks, the same pack figures as 9a5f4ab and four planted faults caught. The short, power-up and unit figures
below are from a5ba432 and da743bc, which have the same RTL and testbenches, and the rest name their own commits.

### Met

| Item | Figure | Run |
|---|---|---|
| Reference model on a full-width web of 11,400 lines holding every case | Pd 1.0, 33,398 records, 82 s | `runs/model_full_web.md` |
| Model tests | 251 passed, of them 16 on records across a reset | `make model-tests` at 9a5f4ab |
| Host protocol model check, and four broken variants each giving a counterexample | 2.3 million states, no error or deadlock | `runs/model_check.md` |
| Pin plan against the Trellis database, 200 ports with pin and I/O standard | 14 checks, including broken copies that must fail | `make pins` at cae3b19 |
| Primitive models, DP16KD, MULT18X18D and DCCA included | 9 tests, each also seen to fail | `make prims` at cae3b19 |
| Carry chain map proved equal to its source on every ALU kind, no nextpnr feed cell, a broken copy and a head that reads its carry in both caught | 3 passed | `make carry-map` at cae3b19 |
| Unit testbenches against the model and the interface page | label 121, pixel 35, link 85, host 149, memory 192, crossing 62, board 29 checks; 673 passed, 0 failed, no listed miss. The memory testbench compares every SDRAM read word with the devices' array and runs the SDRAM model's own timing cases | `make units` at da743bc |
| Labeler worst line (512 runs against 512, against 2,500 label clocks) | 1,588 clocks with the two-line accumulator bound (1,589 before) | `tests/units/label/run.sh` at e099d27 |
| Top-level run, real top at the bit level, full-width lines with stalls, bit errors, a head unplugged, a link lost, domain resets, a +100 ppm PHY clock, both SDRAM devices and the slow interface models | 2,919 passed, 0 failed, no listed miss; 18 records matched the model record for record, 2 of them with `reset_cut` after the label reset, none left out; 104 line ends in order, the flush line's included; slowest record 1.02 line times after the start of its close line (limit 8); DOMAIN_RESET bit 5 written alone, then a new session answered; every stream datagram's destination MAC by the interface page's learning rule, with ARP requests from a third station and from a second MAC of the host in the disturbed pass (`runs/stream_destination_mac.md`) | `make top-short` at a5ba432 and da743bc |
| Board slow interfaces at the top level, one transaction each through the control port: two bytes each way on every head's setup port, a flash read data command, and a sensor register written over I2C and read back | Bytes, framing and register reads as the interface page gives; setup bits of 8,704 ns (114,890 baud) with heads answering 2% fast and slow, flash clock 15.6 MHz in mode 0, SCL period 10,008 ns within every standard mode limit; I2C_COMMAND bits 7:0 holding the last read's byte across a later write; every check seen to fail on a planted fault or on the design before its mend | `make top-short` at 2205701 and 9a5f4ab |
| Thumbnails end to end, byte for byte against the model's history | 18 in the short run, with the SDRAM model driving each word as the data sheets give (`runs/sdram_read_capture.md`); 948 in the 5,000-line run and 93, 101 and 99 in the burst webs | `make top-short` at 9a5f4ab, `runs/long_run.md` at 3090de1 and 2fa32a9 |
| Each domain's reset alone in mid-traffic at the top level, with every FIFO port watched for a transfer while its far side is in reset | 2,236 passed, 0 failed, no listed miss (memory reset through PLL UR, pixel reset with every seam at +16); 9 records of both numberings around the pixel reset matched the model, 3 of them with `reset_cut`; then PLL LL's reference stopped for 10 us in line 20, 2,214 passed, 0 failed, 8 records matched | `make resets` at 2fa32a9 |
| Each domain's reset alone at every crossing FIFO and register bridge port, with an access in the first clock after each release | 34 checks passed, four planted faults caught and no listed miss; every bridge answered the first request after each of its 40 memory resets and 41 destination releases with status 0, at most 24 memory clocks after it took it | `tests/units/crossing/run.sh` at 3ed7ece |
| Line coverage of the RTL by the top-level run | 95.4% of 5,322 lines (target 90%) | `make coverage` at 2fa32a9 |
| Four-state Icarus run of the real top after reset | no unknown output or top-level state after reset, 790 samples | `make xcheck` at 9a5f4ab |
| Domain reset trees, two levels of copies below each synchroniser | 74 copies, every load at depth 2, every reset net within 256 pins but the five leaves of the units not yet converted (listed misses, labeler leaves 698 to 721 pins, history writer 326); the run encoders' new resets bring each pixel head leaf to 239 pins | `make synth reset-loads` at 81ea2c6, the Reset tree page |
| Smoke test on the synthesized netlist, with the project's primitive models | 2,110 checks passed, 3 records matched the model | `make netlist` at 2fa32a9 |
| Power-up from random register values, four seeds in CI and eight more by hand | SESSION 1 and the first OPEN_ACK 2, THUMBNAILS_DROPPED 0, OFFSET_TARGET and OFFSET_APPLIED 0 and the unity coefficient at every pixel before any write, 12 lines matched the model; 2,204 passed, 0 failed on seeds 2, 3, 6 and 8 at a5ba432, with the stream header checks; 2,180 passed on the same seeds, and on 1, 4, 5, 7 and 9 to 12, at 9a5f4ab (`runs/power_up_state.md`) | `make powerup` at a5ba432, da743bc and 9a5f4ab |
| Whole-design synthesis and pack | TRELLIS_COMB 64,862 of 83,640 (78%), TRELLIS_FF 50,456, DP16KD 188 of 208, MULT18X18D 49 of 156, TRELLIS_RAMW 758, 9 global buffers, 164 I/O | `make synth pack` at 9a5f4ab |
| Planted faults (one in the constraints) | four caught (M01, M04, M06, M07); M02, M03 and M05 shown equivalent | `make mutants` at 9a5f4ab |
| Out-of-context timing, a third above the clock | pixel domain 141 MHz, correlator 150.2 to 154.9 MHz with its ring in LUT RAM (`runs/ooc_correlator.md`), link receivers 118 MHz, labeler 108.4 and 114.1 MHz at e099d27, merger 103 to 112 MHz, host memory clock 169.6 to 180.7 MHz, host receive clock 198 to 211 MHz, memory domain's pixel side 140 to 155 MHz | `runs/ooc_*.md` |
| Every clock on a global network in place and route | 9 of 9 | `scripts/global_check.py` on `runs/pnr_eighth.md` |
| Full-length runs at the stated rates | 5,000 lines of the full web at 30,000 lines a second, 160.0 Mpx/s a head, 491.5 MB/s of SDRAM writes: 19,073 passed, 0 failed; 5,068 records and 948 thumbnails matched the model; every record FIFO entry read in order, one line end skipped at the full FIFO with its drops carried; the 9,424 records dropped at the full record FIFO all reported, equal in every line to the missing model records and to the blob gaps; slowest record 6.67 line times (limit 8); labeler and merger lines 1,083 and 406 clocks (2,500). The three burst webs passed (3,871, 4,453 and 7,079 checks) | `runs/long_run.md` at 3090de1 and 2fa32a9 |

### Open

| Item | State |
|---|---|
| Full place and route | Twelve runs of the present flow placed the design and none routed. The best timing-driven run stalled at 6,892 overused wires (`runs/pnr_tenth.md`) |
| Timing closure on the full device | Not met. See the known issues |
| Out-of-context timing of the memory domain | 165.2 to 173.0 MHz against 167 MHz on four seeds, met on three (`runs/ooc_memory.md`) |
| Four-state Icarus run of the synthesized netlist from an unknown start (`make xnetlist`) | Failed at 9a5f4ab: no unknown or floating output in 1,900 samples from 10 us on, but the heads did not lock and the host's ARP and OPEN got no answer in 200 us, so SESSION and THUMBNAILS_DROPPED were not read. The cause, in the run's flip-flop model, is mended and the run not repeated (known issue 15). On the netlist of beeab25 every output group was unknown in every sample (`runs/power_up_state.md`) |
| Lines 5,000 to 11,399 of the full web | Not played at the top level: the darker roll, and the streaks longer than the ring with their clipped records |
| Second moments | A later release. The specification settles an exact form, and the budgets page derives its cost on the netlist of 441fd80: 30 EBR against the 7 that a tenth allows, which would take the device to 224 of 208 blocks, and about 6,100 logic sites against 2,150, so it does not fit, with block RAM as the first limit |

## Known issues

1. **Place and route.** No full place and route has routed, so the requirements' closure on the device is not met. Router2 stalls on timing criticality: with timing-driven placement and routing off, the static placement of f7ae308 fell to 170 overused wires, while every timing-driven run stalled between 6,892 and 13,061 and climbed again (`runs/pnr_ninth.md`, `runs/pnr_tenth.md`). Three design-level changes at the measured cause were each placed with the static placer, which leaves the fewest full tiles (44 to 46% of the used tiles against 49 to 51% for HeAP, whose `--placer-heap-beta` does not bound tile fill), and routed until router2 went 15 iterations without a new fewest overuse: the block RAM and flip-flop demand (two-line accumulator bound and correlator ring in LUT RAM, 8 EBR and 3,618 flip-flops fewer, best 9,873), the long paths of the memory domain (best 6,892, the best figure of any run) and the reset distribution (reset trees of at most 256 loads a leaf, best 13,061). What limits it: after placement the pixel and label clocks are at 49 to 63 MHz against 100 and 75 MHz, so the router weighs most of their nets as critical, and the critical paths behind these figures are not known, because no run routed; every placement also splits heads across the die, because neither placer legalises side regions on the present netlist, and the per-unit floorplan check fails on every run (`runs/pnr_tenth.md`). Without a routed report there is no Fmax, hold, crossing-delay or bitstream figure.
2. **Timing.** After placement by the static placer nextpnr estimates the pixel clock at 48.9 to 58.1 MHz, the label clock at 50.1 to 63.1 MHz and the memory clock at 62.6 to 77.2 MHz (`runs/pnr_tenth.md`), against 100, 75 and 125 MHz, and link clock 0 at 61.7 to 67.3 MHz against 80 MHz. Out of context every unit reaches a third above its clock (labeler 108.4 and 114.1 MHz, correlator 150 to 155 MHz) except the memory domain on seed 1, which misses 167 MHz by 1.8 MHz (165.2 MHz), where the cutter's byte handshake drives the fetch of its read buffer (`runs/ooc_memory.md`). The loss from out of context to the full device is not explained until a run routes.
3. **Block RAM in the 36-bit mode.** The history FIFOs and the cutter's buffers read a DP16KD at 36 bits with its output register on, and the low half of the word leaves on DOA. nextpnr and the project's DP16KD model take the read clock for that register, as Yosys's own 36-bit mapping does for the data; it has not been checked against the device's documentation or on a board.
4. **Thumbnails lost without an entry.** Every lost thumbnail is counted in THUMBNAILS_DROPPED, and no dropped entry names a blob that asked for no thumbnail (memory testbench `queue_gaps`, host testbench `stream_off_thumbnails` and the reset cases). Two losses are counted without an entry, as the interface page states: a request that meets a full cutter queue while it cannot join the waiting drop run, and a thumbnail in flight at a memory reset. Under heavy overload most losses can be of the first kind (230 of 400 in `queue_gaps`, 1,338 in the 2,000-line long run).
5. **Values kept from configuration.** THUMBNAILS_DROPPED, SESSION, the applied seam offsets and the coefficient RAM keep their values through a domain reset and start from their configuration values through the flip-flops' and RAMs' initial values. Every reset synchroniser and copy starts set, so each domain is in reset before its first clock edge, and the registers that could change those values before then start clear. `make powerup` starts every other register at random on twelve seeds and reads the values before any write. No board has run. Output pins whose registers have no initial value (head triggers, strobes, setup UART and I2C lines) are undefined in simulation until the first edge of their clock, which configuration does not allow on the device, and no test judges them before that edge.
6. **Records across a domain reset.** A pixel domain reset keeps the seam offsets, so no seam jumps (pixel testbench `reset_offsets`, top-level resets run). The run encoders write a flush entry with the line R that a pixel reset cut off and a line-number entry after a label reset, and each labeler ends its own lines from them, so the records around a pixel or label reset follow the specification, section Records across a domain reset, `reset_cut` included. The label unit testbench compares eleven cases around a reset record for record, the pixel testbench checks the new entries, and `make resets` and the label reset of `make top-short` compare every record around the reset with the model. Still open: the top-level resets meet the labelers between lines, so a flush in mid-line, a second flush during a flush and a label reset over several line ends run only in the unit testbenches; the records that a memory reset loses are bounded by a window of lines, not compared as a set; the cutter's drop of the windows queued at a pixel reset and the record stream's late rule while its flag is set are not exercised by any test, although `make resets` checks when the flag rises and falls; and the host unit case of review row C16 and the burst and speck cases of C21 and C22 are not written. A flush line's line end that meets a full record FIFO hands its `reset_cut` on to the next line-end entry, with the carried drops, and no test makes that case.
7. **First access after a reset.** The crossing port testbench (`tb_first_access`) makes a write, a read or a register request in the first clock after every release at every FIFO and register bridge port, and every port behaves as the specification says, with no listed miss. A register bridge takes such a request at once and sends it when its view of the destination's reset is current, two to five memory clocks later than usual (design review row C24). At the top level such an access cannot be made from the pins, because the register master reaches a bridge 25 to 33 clocks after a release, and only the line aligner and the receive frame FIFO's reader use their FIFO in the first clock. The board registers' unit testbench makes a register access in the first clock (`reset_first_access`).
8. **Link training on silicon.** A receiver locks only with at least 10 taps (250 ps) of margin on every lane, whatever mix of line and training words the head sends (20 returning-head runs, least margin 264 ps). The step to the centre assumes that DELAYF moves to less delay with DIRECTION high, as the project's model does. The testbench has no jitter, so the lock time on a lane that sits on a bit edge in silicon is not known.
9. **Crossing check on routed delays.** `scripts/cdc_check.py` checks every crossing of the clock plan's table by cell name, but it has run only on a hand-made report excerpt and a small routed design, because the full design has not routed.
10. **Planted faults.** M02, M03 and M05 were shown equivalent and stay listed: M02 skips the reset of a pipeline valid bit that is reloaded from a source held low in reset, M03's extra generate iteration writes past the end of an array, which simulation and synthesis drop, and M05's wrong-way count writes the same eight words twice. M02's line was rewritten for Icarus; its row now names the line that clears stage 1's valid bit, where its operator finds no constant, so it stays listed as equivalent and is not run.
11. **Label worst-line check.** The budgets page sets the line budget on the labeler's cycles and on the spacing of line ends, and allows the label domain two line times of latency, so the check judges those three figures (1,585, 2,405 and 3,456 clocks for the worst close line).
12. **Logic size.** The design uses 78% of the LUT sites (64,862 TRELLIS_COMB at 9a5f4ab) against the requirements' estimate of 53,100 LUTs (63%). The labelers are 1.4 times and the link receivers 1.6 times their estimates (budgets page, Device resources). Nothing was padded or cut to match an estimate.
13. **Reset trees not finished.** The blob labelers, the history writer and the thumbnail cutter still keep every reset term and the resets on their enables, because they are being rewritten. Each labeler's leaf drives 696 to 718 pins and the history writer's memory leaf 341, against the specification's 256; the load check lists the five as misses and fails if one of them comes within the limit. The correlators' six lane-sum leaves lose their names in synthesis, so the floorplan does not place them with their correlators. No place and route has run with the trees, so their effect on the router's congestion and the timing of the copies' LSR paths are not known.
14. **SDRAM bus turnaround.** The SDRAM device model drives each read word from tAC after edge n + CL - 1 to tOH after edge n + CL and reports a WRITE while an unmasked read word is on the bus, but the testbenches cannot see the FPGA's DQ output enable, so a contention between the FPGA and the devices on the DQ bus is not checked. The controller drives the bus only from the last activate of a write row, which follows the last READ by a precharge, tRP and three activates.
15. **Four-state netlist run.** `make xnetlist` on the netlist of 9a5f4ab showed no unknown output after reset, but the device neither locked a head nor answered the host within its 200 us. A diagnostic run showed every reset synchroniser held after `power_on` fell with every PLL locked. The cause was in the run's flip-flop model: it skipped the asynchronous process while `$time` was 0, and in the Yosys cell library, which has no timescale, `$time` counts whole seconds, so every asynchronous flip-flop ignored every clock edge. The model now tests `$realtime`, which releases a two-flip-flop synchroniser in a small Icarus case, but the full run, about 40 to 57 minutes, has not been repeated with it (`runs/power_up_state.md`).
16. **Stream destination checks.** Both testbenches check every stream datagram's destination MAC against the interface page's learning rule (`runs/stream_destination_mac.md`), but some orders are not sent. Every frame from `HOST_IP` that the device does not answer (an ARP request for another address, an ARP reply, a dropped malformed datagram) comes from the MAC that the device has already learnt, so a design that learnt only from the frames that it answers would pass, as would one that also learnt from an ARP reply. No top-level mode writes `HOST_IP`, `HOST_PORT`, `DEVICE_IP` or the MAC registers, and no top-level datagram leaves while no MAC is learnt, so those parts of the top-level check have not run; the host unit testbench plays them. No memory reset follows a write of `HOST_IP` or `HOST_PORT` in any run.
