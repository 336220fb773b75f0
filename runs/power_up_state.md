# Power-up state from an undefined start

The reset synchronisers and copies had no initial value in the RTL. Configuration sets them on the
device, but in simulation no domain was in reset until its first clock edge, because the reset
source (`power_on` or an unlocked PLL) is high from the start and gives no edge. At that first edge
every register without a reset or an initial value acted on its undefined value and could change a
value that only configuration sets: the coefficient RAM writes, the seam offsets, the session count
and the lost-thumbnail counts.

## Fix

Every reset synchroniser stage and reset copy starts set. The registers that can change a value kept
from configuration start clear: the flat field's write flags, the seam control's write and step
flags, the control protocol's session advance, the cutter's and the record stream's loss steps and
flush flags. The output pin registers that acted at the first edge start as configuration leaves
them: the SDRAM CKE and DQ enable, the RGMII transmit enable and byte, and the flash chip select.

## Runs

`make powerup` plays a 12-line case from random register values (`--x-initial unique`,
`+verilator+rand+reset+2`) and reads SESSION, THUMBNAILS_DROPPED, OFFSET_TARGET and OFFSET_APPLIED
before any write.

| Seeds | Before | After the start values | After the pin registers |
|---|---|---|---|
| 2, 3, 6, 8 (the CI set) | every seed failed: `thumbnails_dropped` and `unity_coefficients` on all four, `open_session` and `session_register` on 6 and 8, `offset_target` (0x37, 0x1b) and `offset_applied` on 3 | seed 3 failed `frames` (a one-byte frame at 0.85 us) and `testbench` (SDRAM commands at 845 ns, before the power-up wait) | 2,180 passed, 0 failed |
| 1, 4, 5, 7 | every seed failed `thumbnails_dropped` and `unity_coefficients` | not run | 2,180 passed, 0 failed |
| 9 to 12 | not run | not run | 2,180 passed, 0 failed |

Seeds 9 and 10 first failed `record_fifo`: the testbench's record scoreboard counted a read at the
first memory clock edge from the FIFO flags' random start, while the FIFO's read side was in reset
and took nothing. The scoreboard now ignores reads while that side is in reset.

`make xnetlist` runs the synthesized netlist in Icarus from an unknown start, every flip-flop without
an RTL initial value unknown. Icarus took the asynchronous set that is high from time 0 as an edge,
which put every domain in reset at once and hid the fault, so the copied flip-flop model ignores
events at time 0. Both runs below used that model and the scripts of 9a5f4ab, side by side, each
with the RTL of its netlist for the initial values.

| Netlist | Unknown output samples from 10 us | Answers | Verdict | Wall time |
|---|---|---|---|---|
| beeab25 (no start values) | every group unknown in all 1,900 samples, MDIO included | none, heads `xxxx` | 5 passed, 12 failed | 3,445 s |
| 9a5f4ab | none in 1,900 samples | none in 200 us, heads not locked | 13 passed, 4 failed (`answers`, `open_session_known`, `session_known`, `thumbnails_dropped_known`) | 3,413 s |

```
[xcheck] PASS: 0 unknown or floating values in 1900 samples
[check] FAIL answers: requests [0, 1, 2, 3] got no answer
```

On 9a5f4ab the outputs stay at known values while the device does nothing: the ARP frame was sent
between 40 and 50 us and never answered, and no head locked, where the heads lock at about 31 us in every
other run. The netlist of 2fa32a9 answers in the two-state smoke test (`make netlist`), and the RTL in the
four-state RTL run. The flip-flop model takes an unknown clock enable or synchronous reset as false,
so an unknown bit left inside after reset can freeze a unit at known values. A diagnostic copy of
the run kept the names of the reset roots and PLL locks in the netlist and printed them every 2.5 us
(40 us played, then stopped):

```
[probe] 7500000000 po=1 cnt=1101000001 mr=1 ur=1 ul=1 sl=11 lr=11 pr=1 lbr=1 rx=1
[probe] 10000000000 po=0 cnt=1111111111 mr=1 ur=1 ul=1 sl=11 lr=11 pr=1 lbr=1 rx=1
[probe] 40000000000 po=0 cnt=1111111111 mr=1 ur=1 ul=1 sl=11 lr=11 pr=1 lbr=1 rx=1
```

The power-on count ran and `power_on` fell at about 10 us with all four PLLs locked, but the output of
every reset synchroniser (memory, link, pixel, label and phy_rx) stayed high to the end. The
synchronisers' flip-flops did not shift in their zeros in this model, while the same flip-flops
release in the two-state netlist run.

The cause is in the run's flip-flop model, not in the design. The copied model skipped its
asynchronous process while `$time == 0`, and the Yosys cell library has no timescale, so in Icarus its
`$time` counts whole seconds and stayed 0 for the whole run. Every flip-flop with an asynchronous set
or reset therefore ignored every clock edge, and the reset synchronisers and copies never released.
The model now tests `$realtime == 0.0`. On a two-flip-flop synchroniser compiled with the library
ahead of a 1 ps testbench, as the run compiles it, the old test kept the pair at 1 and x after the set
fell, and the new one released both to 0 at the next clock edges. The full netlist run was not
repeated with the new test, so it stays failed until it is.

Not checked: output pins whose registers have no initial value (head triggers, strobes, setup UART
and I2C lines) are undefined in simulation until the first edge of their clock, which the device's
configuration does not allow.
