# Out-of-context timing of the host interface

`host_domain` was placed and routed out of context with the memory and phy_rx clocks at 167 MHz,
which is 125 MHz times 4/3. The bridge destination sides were held to 4/3 of their own clocks:
pixel 133 MHz, link_left and link_right 107 MHz, label 100 MHz. With the thumbnail stream built in,
the memory clock reaches 160.4 to 165.5 MHz over three seeds and the phy_rx clock 201.5 to 215.5 MHz.
The phy_rx target is met. The memory clock target is missed by 1.5 to 6.6 MHz, and the paths that
remain on two of the three seeds are a block RAM output going straight into a flip-flop.

## What was timed

IDDRX1F and ODDRX1F must drive or be driven by a pad, and an out-of-context netlist has none, so
nextpnr stops at packing ("ODDRX1F ... Q output must be connected only to a top level output").
After synthesis the DDR cells were cut out with `expose -evert`, which turns their pins into
ports, and their clock and reset ports were deleted. The fabric side of every DDR cell is timed.
The I/O cells themselves, and the RGMII pin timing, are not.

## Commands

```
yosys -p "read_verilog -lib +/ecp5/cells_bb.v;
          read_slang rtl/common/fg_pkg.sv rtl/common/sync_bits.sv rtl/common/async_fifo.sv
                     rtl/common/ram_sdp.sv rtl/host/host_pkg.sv rtl/host/*.sv --top host_domain;
          synth_ecp5 -nowidelut -top host_domain -json host_domain.json; stat"
yosys -p "read_json host_domain.json; expose -evert t:IDDRX1F t:ODDRX1F;
          delete -port */*.SCLK */*.RST; write_json host_domain_ooc.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json host_domain_ooc.json --out-of-context
             --freq 167 --placer static --seed N --pre-pack clocks.py --report host_domain_report.json
```

`clocks.py` holds one `ctx.addClock` line per clock: memory_clock and phy_rx_clock 167,
pixel_clock 133, link_left_clock and link_right_clock 107, label_clock 100. Seeds 1, 2 and 3 were
run for the starting netlist and for the final one.

## Cause and fix

The starting netlist, before the thumbnail stream, reached 133 to 137 MHz in the memory clock. Two
kinds of path limited it. The receive parser latched its header fields with an enable made from
the receive FIFO's valid flag, the entry's end flag and an 11-bit compare of the byte position,
and fanned that enable out to 48 flip-flops. The record stream decided the fate of the head entry
and updated its 32-bit counters in the same clock.

```
Info:   clk-to-q  0.46  0.46 Source receive_mac.frame_fifo.read_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.50 Source receive_stack.arp_sender_mac_TRELLIS_FF_Q_15.CE
Info:   clk-to-q  0.46  0.46 Source stream.head_age_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.35 Source stream.blob_number_TRELLIS_FF_Q_5.CE
```

The first version of the thumbnail copy fell to 89 to 95 MHz, because the size of the next group
was read from LUT RAM, added to the entry count, compared with 45 and then decided the copy, the
hand-over and the counters in one clock (10.68 ns). The record stream now registers the size and
fit of the next group and waits two clocks after any change before it starts a copy, hands a
buffer over a clock after it is found due, keeps the full, held and writing states in flip-flops,
counts each read entry a clock after the read, and sees a record at the head a clock before its
judging ends.

The other fixes split or registered what was left, one path at a time:

* The receive parser takes the FIFO output through a register, marks bytes 0 to 41 with a one-hot
  shift register and latches its fields without a reset. It compares the MAC and IP addresses 16
  or 32 bits at a time as their bytes arrive, works out a byte ahead whether the next byte is
  payload and fits its slot, and computes the expected UDP length and the comparisons with
  `HOST_IP` ahead of the verdict.
* The router decodes the address in two registered steps and passes the request pulse on from a
  register per target. The memory registers decode in two registered steps. The master waits two
  clocks for the decode and the router adds a register, so a register access takes two clocks
  more than before.
* The control protocol registers the header check, the expected length, the last-operation flag and
  the next operation's address, decides the next operation in a state of its own, and sets the
  constant fetch addresses without a condition in the idle and decide states.
* The transmit arbiter loads the picked source's addresses a clock after the pick, steps through
  the frame preparation with a one-hot register, clears the byte counters while idle, and sums the
  fixed header words with the identification ahead of the checksum, so a frame starts as soon as
  before.
* The thumbnail port counts the fill of the staging ring one clock before it compares it with the
  limit.
* The RGMII receiver writes the end marker a clock after the frame, from registered checks of
  the CRC, the length and the errors. This phy_rx path had come down to 162 MHz on one seed of an
  intermediate netlist.

Every `ram_sdp` in the host brought collision logic from Yosys, because its read port reads old data
on a collision: a LUT behind each output bit and a flip-flop copy, 52 LUTs and 75 flip-flops for a
512 x 32 buffer. No host buffer reads a word in the clock that writes it, so the host's block RAMs
are now `host_ram`, which marks its array `no_rw_check`. That removed the LUT between each block RAM
and its register. Between the first thumbnail version and the final netlist the LUT4 count fell
from 4,171 to 3,859, below that of the starting netlist.

What remains on seeds 1 and 2 is the DP16KD clock-to-output time of 5.05 ns, which applies without
the output register, plus 1.0 to 1.2 ns of routing into the flip-flop that takes the word. Yosys
does not infer the DP16KD output register, so inferred block RAMs keep this floor at 160 to 166 MHz,
wherever the placer puts that flip-flop. Seed 3 ends in the sum of the two IP addresses for the
header checksum at 6.21 ns, which is as long.

```
Info:   clk-to-q  5.05  5.05 Source stream.staging.memory.0.0.DOB9
Info:    routing  1.19  6.24 Net stream.staged_word[27]
Info:      setup  0.00  6.24 Source stream.copy_word_TRELLIS_FF_Q_22.M
```

Paths of about 6.2 to 7.0 ns move from block to block with small changes of the netlist. A change
that only reordered two lines of the record stream moved the three seeds from 162 MHz to 142, 161
and 152 MHz, so each figure below holds for its netlist only.

## Results

| Netlist | Seed | memory_clock | phy_rx_clock | pixel | label | link_left | link_right |
|---|---|---|---|---|---|---|---|
| Starting, no thumbnails | 1 | 133.28 MHz | 193.80 MHz | 278.71 | 242.25 | 231.91 | 279.56 |
| Starting, no thumbnails | 2 | 137.21 MHz | 177.43 MHz | 265.82 | 249.38 | 254.78 | 215.15 |
| Starting, no thumbnails | 3 | 135.98 MHz | 186.36 MHz | 294.46 | 231.11 | 202.14 | 214.96 |
| First thumbnail copy | 1 | 93.64 MHz | 187.27 MHz | 297.89 | 254.45 | 265.11 | 259.88 |
| Final | 1 | 160.38 MHz | 215.47 MHz | 231.05 | 246.00 | 236.41 | 242.72 |
| Final | 2 | 165.48 MHz | 201.49 MHz | 184.88 | 266.24 | 245.64 | 224.52 |
| Final | 3 | 161.00 MHz | 209.21 MHz | 241.66 | 239.06 | 267.17 | 244.38 |

The destination clocks are in MHz, against targets of 100 to 133 MHz. The starting netlist is the
tree as found. The previous version of this record gave 144 to 150 MHz in the memory clock and 148
to 166 MHz in phy_rx for an earlier state of the tree.

| Resource | Starting | Final |
|---|---|---|
| LUT4 (Yosys) | 3,874 | 3,859 |
| CCU2C | 542 | 578 |
| TRELLIS_COMB (nextpnr) | 5,424 | 5,561 |
| TRELLIS_FF | 5,572 | 5,887 |
| TRELLIS_DPR16X4 | 27 | 29 |
| DP16KD | 4 | 5 |
| MULT18X18D | 0 | 0 |

The thumbnail stream adds the staging ring (one DP16KD), its group table (two DPR16X4) and the
copy. The rest of the growth is the registers added for timing, among them the parser's 42 byte
marks.

## Not checked

* The 167 MHz target of the memory clock is missed on every seed, by the block RAM floor above.
* The IDDRX1F and ODDRX1F cells and the RGMII pin timing, as described above.
* Hold was not reported out of context.
* The whole design was synthesized with these changes but not placed and routed again.

## Block RAM output registers

The host was timed again with the project's own carry map, as `scripts/synth.sh` does it, and with
the setup UARTs, the flash SPI master and the I2C master that `host_domain` now holds. The first
Yosys run of the commands above reads `rtl/common/ecp5_blackboxes.sv` and
`rtl/common/ram_sdp_registered.sv` with the other files, and its single `synth_ecp5` is replaced
by the carry map steps:

```
synth_ecp5 -nowidelut -top host_domain -run begin:map_gates;
techmap -map +/techmap.v -map scripts/carry_map.v; opt -fast;
synth_ecp5 -nowidelut -top host_domain -run map_ffs:;
expose -evert t:IDDRX1F t:ODDRX1F; delete -port */*.SCLK */*.RST; opt_clean; stat;
write_json chains.json
python3 scripts/carry_ends.py chains.json host_domain_ooc.json
```

nextpnr ran as before with `--threads 1` on seeds 1 to 4, three at a time. With this flow the
committed RTL reached 160.57 to 165.65 MHz in the memory clock. Every seed ended in the block RAM
floor that the record above describes:

```
Info:   clk-to-q  5.05  5.05 Source stream.staging.memory.0.0.DOB10
Info:      setup  0.00  6.04 Source stream.copy_word_TRELLIS_FF_Q_28.M
```

Each of the four host buffers in block RAM is now a `ram_sdp_registered`, which places the DP16KD
with its output register on (clock-to-output 0.84 ns). The register takes the place of the fabric
register that took each word: `copy_word` of the staging ring, `stored_word_late` of the datagram
buffers, `stored_byte_late` of the kept response and `fetched_byte` of the request slots, which
the control protocol only used in a clock with `capture`. Every read still takes two clocks, so
nothing changes at the ports. `host_ram` is no longer used and was removed.

With the floor gone, three logic paths came up, and each was cut without a change at the ports
except the counter noted:

* The record stream kept the size of a thumbnail group as `group_entries` plus the last entry flag,
  through an adder into the LUT RAM of group sizes. The count plus one is now a register of its
  own, and the flag only selects.
* The transmit arbiter added four address halves for the IPv4 checksum in one clock. The halves of
  the target address are now added as the address is loaded, a clock earlier.
* The count of staged thumbnails took `final_commit` straight into its adder. It now counts a clock
  late, and at a reset the staged count moves into the drop count in the clock after the reset
  starts, so `THUMBNAILS_DROPPED` can settle up to two clocks later than before.

| Seed | memory_clock before | memory_clock after | phy_rx_clock after | Slowest destination clock after |
|---|---|---|---|---|
| 1 | 160.57 MHz | 171.76 MHz | 198.29 MHz | 220.51 MHz (pixel) |
| 2 | 160.67 MHz | 169.58 MHz | 211.19 MHz | 186.43 MHz (pixel) |
| 3 | 165.65 MHz | 180.70 MHz | 200.76 MHz | 197.04 MHz (label) |
| 4 | 161.24 MHz | 175.04 MHz | 206.78 MHz | 200.64 MHz (pixel) |

| Resource | Before | After |
|---|---|---|
| LUT4 (Yosys) | 3,956 | 4,022 |
| CCU2C | 665 | 691 |
| TRELLIS_FF | 5,980 | 5,930 |
| TRELLIS_COMB (nextpnr) | 5,468 | 5,586 |
| DP16KD | 5 | 5 |
| TRELLIS_DPR16X4 | 30 | 30 |

The memory clock now meets 167 MHz on all four seeds, and phy_rx and the bridge destination clocks
keep their margin. The worst paths left are the register router's response select and the control
protocol's state, 5.5 to 5.9 ns with three or four LUTs and 4 to 4.5 ns of routing:

```
Info:   clk-to-q  0.46  0.46 Source router.target_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.82 Source router.response_TRELLIS_FF_Q_28.DI
Info: 1.29 ns logic, 4.53 ns routing
```

The host unit testbench passed with 139 checks after each change. Hold, the DDR cells and the
RGMII pin timing were not checked, as before.
