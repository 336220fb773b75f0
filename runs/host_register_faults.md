# DOMAIN_RESET bit 5, the I2C received byte and the route watcher's end of routing

Three faults that a host or a routed run meets, each shown by a new check before its mend.

## DOMAIN_RESET bit 5

Every control request reaches the device through the phy_rx domain. Bit 5 held that domain in reset
until a write of 0, which could no longer arrive, so a COMMAND that wrote 0x20 alone was answered and
then nothing else was, until PLL UR lost its lock or the device was configured again. The memory
registers now clear bit 5 16 memory clocks after `domain_in_reset` bit 5 rises, so the bit resets
phy_rx once. Writing 0 to bit 5 has no effect. No other bit can cut the control path: bits 0 to 3
hold domains that requests do not pass through, and the memory domain has no bit.

| Run | Before | After |
|---|---|---|
| Short top-level run, `phy_rx_reset_once` (OPEN and a read 20 us after the write) | 6 failures: four time-outs, two missing answers | passed |
| Host unit runner, `phy_rx_reset_once` and `outputs` | 139 passed, 2 failed | 141 passed, 0 failed |

The short run's phy_rx reset at line 94 no longer reads `DOMAIN_STATUS` right after setting the bit,
because the reset can be over by then. The refused stale request and `phy_rx_reset_release` show it.

## I2C received byte

The I2C master returned its shift register as the received byte, and every command loads the shift
register, so a write after a read overwrote it. The byte is now a register of its own, written when a
read command ends.

| Run | Before | After |
|---|---|---|
| Board testbench, `i2c_received_held` (C3h read, then an address write and a stop) | 00h after the stop, 28 passed, 1 failed | C3h, passed |
| Short top-level run, `i2c_received_held` (was a listed miss) | `... 55 80 00 00 90 00` where 80h was due | passed, no listed miss left |

## Route watcher

nextpnr prints router1's legality pass, the critical paths, the cross-clock delays and the slack
histogram after router2's "Router2 time" line. The watcher looked for its markers in the last 50
lines only, so once nextpnr had exited after a routed run it returned 1 ("no nextpnr process") and
the flow failed the seed. It now looks at every line after router2's last iteration.

| Case of `tests/flow/test_route_watch.py` | Before | After |
|---|---|---|
| Routed log, 438 lines after the last iteration, no nextpnr process | exit 1 after 120 s | exit 0 |
| The same log, stand-in process alive | still watching at the 30 s limit | exit 0 |

No full place and route has routed, so the watcher has not yet met a real routed log of the design.
