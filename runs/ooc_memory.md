# Out-of-context timing of the memory domain

`memory_domain` (stitcher and history writer, SDRAM controller, thumbnail cutter) was placed and
routed out of context with the memory clock at 167 MHz (125 MHz times 4/3) and the pixel clock of
the packers at 133 MHz. The memory clock does not meet its target. The RTL as committed reached
121 to 133 MHz over eight seeds (median 129 MHz), the second pass 123 to 138 MHz (median 134 MHz),
and the present RTL reaches 132 to 144 MHz (median 142 MHz). The pixel clock meets 133 MHz on seven
of the eight seeds of the present RTL and reaches 130.3 MHz on the eighth, where the worst path is
the Gray decode on the write side of a history FIFO.

## What was timed

nextpnr cannot pack a flip-flop marked `syn_useioff` without a pad, and it has no cell for a
tristate buffer out of context. After synthesis the attribute was removed, so the I/O registers are
timed as fabric flip-flops, every flip-flop was kept, and the 64 tristate buffers of `sdram_dq`
were deleted. The write data and enable flip-flops stay in the netlist but drive nothing. The pad
side of the SDRAM interface is covered by the I/O timing budgets page, not by this run.

## Commands

```
yosys -p "read_slang rtl/common/fg_pkg.sv rtl/common/async_fifo.sv rtl/common/ram_sdp.sv \
            rtl/common/sync_bits.sv rtl/memory/history_packer.sv rtl/memory/history_writer.sv \
            rtl/memory/thumbnail_cutter.sv rtl/memory/sdram_controller.sv \
            rtl/memory/memory_domain.sv --top memory_domain; \
          synth_ecp5 -nowidelut -top memory_domain; \
          setattr -unset syn_useioff t:TRELLIS_FF; setattr -set keep 1 t:TRELLIS_FF; \
          delete t:\$_TBUF_; opt_clean; stat; write_json memory_domain.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json memory_domain.json --out-of-context \
             --freq 167 --placer static --seed N --pre-pack clocks.py --report memory_domain_report.json
```

Yosys ends a command at a line break inside the script, so the lines of the `-p` string must be
joined, as the backslashes do.

`clocks.py` holds `ctx.addClock("clock", 167)` and `ctx.addClock("pixel_clock", 133)`. Each
version was run on the seeds given in the results table, side by side, one core each. Cell counts
are from `stat`, TRELLIS_COMB from the nextpnr utilisation after packing.

## First pass

The first version reached 49 MHz in the memory clock and 87 MHz in the pixel clock. The writer
chose a head, decoded its word, compared line numbers and steered the word into the output queue
in one clock. The heads now step through their own words into one-word slots, a second stage picks
a slot in turn, and the writer changes its row only while it has nothing queued, so the controller
compares the row through a register. The packer shifts pixel pairs into the word instead of
writing lanes by index, which cut the unit from 5,501 to 3,900 LUT4. Every block RAM output goes
into flip-flops before any decode, because the DP16KD has a clock-to-output time of 5.05 ns, and
long compares and sums were registered away from the decisions that use them.

## Second pass

On the committed RTL the worst memory clock paths were handshakes and compares that ended in wide
enables:

```
seed 1: cutter.buffer_word_valid -> word_used -> reserved_next (10-bit adder) -> reserved   8.25 ns
seed 3: fifo read_pointer -> read_level -> urgency compares -> writer.write_urgent CE        7.57 ns
seed 4: writer.picked_valid -> all_done -> fill_setup LSR, 8 LUT levels                      7.95 ns
```

The fixes keep the behaviour at the ports clock for clock, except where noted:

* The controller flags the end of each wait, and the earliest precharge after an activate or a
  write, a clock ahead, so its handshakes never decode the counters.
* The writer's two-word queue in front of the controller is a ring of two registers, so the
  controller's ready moves a pointer instead of steering 83 bits.
* The writer keeps the kind of each head's front word in a register, forms both outcomes of the
  consume decision ahead of it, and counts the words in flight before it, so the FIFO read enable
  only picks between two limits. The round-robin grant is a register formed from the next slots,
  and the turn mask needs no subtraction.
* The writer compares the FIFO levels a clock before the urgency takes them. The level is a
  subtraction inside `async_fifo`, and forming the flag from registers without the lag moved the
  path into the controller's read handshake and the cutter (122 MHz). The urgency now follows a
  level two clocks after it crosses a limit, which the design page states.
* The fill of the writer uses one-hot steps, flags for its last word and the metadata word, a
  last-byte mask from the three low bits of the span, and a registered compare of the line with
  the one after the last.
* The cutter counts asked and used words of its read buffer in two counters. The ends of a byte
  lane, row, group, entry, drop run and window are flags set a clock ahead, and the window sizes
  are registered when the item is fetched.
* The cutter compares a window with its drop run when the window is placed, and takes the
  "no record between" flag instead when the run moves on in that clock.
* The cutter takes the ring differences in one clock and compares them in the next. A decision
  in the clock after a line completes waits one clock, so it is never made on the older line.
  This is the only other change seen at the ports, and it is stated on the design page.

The counter of drop entries in `write_overruns` adds in 18 bits, and the cutter's group byte count
is 5 bits.

The last two steps of the second pass gained no speed. They made the drop-run compare exact again,
because the compare of the step before lost a dropped entry when the run moved on in the clock in
which the next window was placed. The writer's queue of two words was first inferred as 21
DPR16X4, which cost more packed cells than it saved, and is now two registers.

## Third pass

The read side of `async_fifo` now keeps `read_pointer + 1` and its Gray code in registers. The read
enable only selects between two registered compares with the write pointer and between two block
RAM addresses, so no adder lies between the enable and the DP16KD. The FIFO is unchanged at its
ports clock for clock (see the behaviour check). With this change alone, no seed ends in the FIFO's
read side, and the memory clock reaches 127 to 140 MHz.

The four listed misses of the memory testbench were then fixed in `history_packer` and
`thumbnail_cutter`, which cost speed on both clocks in the first attempt (113 to 138 MHz memory,
127 to 133 MHz pixel). The packer's new line start wait had put the decision of the next entry in
front of a 17-bit adder of the dropped word count. The packer now forms the count plus one and plus
two from the register and the decision only selects one of them. In the controller, the handshake
of a write had to steer the address, bank, byte mask and data registers (86 flip-flops) as well as
the command:

```
seed 8: controller.refresh_urgent -> leave_write -> write taken -> byte_mask   8.82 ns
seed 1: writer.write_valid -> leave_write -> write taken -> byte_mask          8.46 ns
```

These registers are now loaded in every clock of the WRITE state, and the handshake decides only
the command. The devices ignore address, mask and data without a WRITE command, and no read data is
due in that state, so only the pins between commands change.

The thumbnail queue is now 128 items of 108 bits in three DP16KD, written in one clock, which adds
two EBR to the domain. Its output register path (DP16KD clock-to-output 5.05 ns) is the worst path
of one seed.

Two more steps were tried on all eight seeds and taken out again, because neither gained speed:

* The writer's round-robin grant searched both outcomes of the pick and let the pick select one.
  The memory clock reached 124.5 to 142.8 MHz and the pixel clock failed on three seeds.
* The packer added the words dropped in a clock one clock later, away from the decision. The
  memory clock reached 130.5 to 144.8 MHz (median 139.7 MHz) and the pixel clock 129.5 to
  154.9 MHz, within the spread of the present RTL, at 56 fewer CCU2C.

## Results

Seed 3, the slowest of the present RTL, and the kinds of worst path over the eight seeds:

```
ERROR: Max frequency for clock 'pixel_clock': 130.31 MHz (FAIL at 133.01 MHz)
ERROR: Max frequency for clock       'clock': 131.98 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.46  0.46 Source writer.held_head_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.58 Source writer.line_match_TRELLIS_FF_Q.DI
Info: 1.71 ns logic, 5.87 ns routing

seeds 1, 2, 4, 8: writer.out_count, head_state -> slot taken -> writer.grant     7.00-7.15 ns
seed 3:           writer.held_head -> writer.line_match                          7.58 ns
seeds 5, 6:       history FIFO DP16KD -> writer.low_half                         6.92-7.03 ns
seed 7:           cutter.queue DP16KD -> cutter.queue_word                       7.06 ns
pixel, seed 3:    fifo.read_gray_sync -> Gray decode -> read_pointer_at_write    7.67 ns
pixel, others:    packer.start_pending, data_ahead -> next entry -> dropped      6.74-7.40 ns
```

| Version | Seeds | Memory clock (MHz) | Pixel clock (MHz) | LUT4 | CCU2C | FF | TRELLIS_COMB | EBR |
|---|---|---|---|---|---|---|---|---|
| First pass, final | 1-3 | 117.2-126.5 | 165.4-171.9 | 3,911 | 839 | 5,578 | 6,079 | 7 |
| Committed RTL, rerun | 1-8 | 121.2-132.6 | 128.0-171.6 | 3,926 | 855 | 5,578 | 6,130 | 7 |
| Wait flag, write ring, buffer counters, byte flags | 1-4 | 124.5-139.5 | 149.1-170.1 | 3,833 | 865 | 5,429 | 6,193 | 7 |
| Front kind register, urgency compares registered | 1-4 | 127.4-138.4 | 136.9-168.8 | 3,859 | 865 | 5,445 | 6,217 | 7 |
| Ring flags in two clocks, drop run compared when placed | 1-4 | 134.6-139.7 | 150.9-172.2 | 3,863 | 849 | 5,515 | 6,187 | 7 |
| Turn mask, words in flight, entry flags | 1-4 | 135.4-142.7 | 145.0-167.8 | 3,867 | 848 | 5,526 | 6,189 | 7 |
| Fill flags and one-hot steps, exact drop-run compare | 1-8 | 125.3-137.8 | 147.4-175.9 | 3,884 | 848 | 5,535 | 6,206 | 7 |
| Second pass, final | 1-8 | 122.9-138.0 | 138.1-169.8 | 3,945 | 841 | 5,704 | 6,129 | 7 |
| FIFO read pointer plus one registered | 1-8 | 127.4-139.9 | 144.0-169.8 | 4,052 | 833 | 5,780 | 6,210 | 7 |
| Listed misses fixed, first attempt | 1-8 | 113.4-137.8 | 126.5-132.9 | 4,208 | 845 | 5,983 | 6,402 | 9 |
| Present: dropped count selected, write registers loaded in WRITE | 1-8 | 132.0-144.5 | 130.3-148.5 | 4,263 | 901 | 5,987 | 6,601 | 9 |

Per seed, the present RTL reaches 142.2, 140.1, 132.0, 139.9, 144.5, 142.3, 141.6 and 142.8 MHz on
the memory clock (seeds 1 to 8), against 127.4, 128.0, 136.6, 134.2, 139.9, 130.9, 134.8 and 131.9
MHz with the FIFO change alone. The earlier steps were gained with no change at the ports except
where noted. The last two rows change the behaviour on purpose, as the design page states: a line
start waits while its FIFO is held off after a reset, records may come in every clock, drop runs
with gaps use their own queue items, and the reason 2 drop counts the wait from the later of the
last row and the record.

## Behaviour check

The RTL of the second pass was compared with the committed RTL in a testbench that drives both
versions with the same random stimulus: the four head streams with blank, lost, skipped and
renumbered lines and moving seams, records with close, old and future windows, bursts that fill
the queue, stalls of `thumbnail_ready`, setting changes and resets of both domains. Each version drives two x32 device
models, which check the SDRAM timing. The check compares the writes to each SDRAM address in
order, the reads, every thumbnail byte and the register outputs. Sixteen runs of 3,000,000 memory
clocks, with four kinds of stimulus, found no difference. Every step that is meant to be exact
was also compared clock for clock with the step before it. A fault planted in the byte lane flag
was found at once, and so was the inexact drop-run compare, by the stimulus that fills the queue.
The third pass changes the behaviour and was checked with the memory testbench instead (153
checks with no listed miss, and 185 in its long set), with the other unit testbenches and with
the top-level short run. A testbench of the cutter alone, not kept in the repository, took 3,000
records 1 to 5 clocks apart with line-end gaps and thumbnails switched off at times, against a
queue kept full by windows that wait for their rows. Every request got exactly one header or
dropped entry, in six runs. The committed cutter lost 1,051 and 147 requests in two of them.

The new `async_fifo` was compared with the previous one in a Verilator testbench that runs both
side by side with random read and write enables, write and read clocks of 8 to 13 ns with jitter,
and random resets of either side. It compares `write_full`, `write_level`, `read_valid`,
`read_level` and the read word before every clock edge. Twelve runs (depths 16 and 512, six clock
pairs, 400,000 read clocks each) found no difference, and two planted faults (the wrong pointer in
the fetch compare, the wrong next Gray code) gave differences in every run. The unit testbenches
of link, label, host and pixel pass with the new FIFO.

## What is left

The memory clock is short of 167 MHz by about a seventh. The worst paths that are left are spread
over the writer's slot grant and line compare, with 5 to 6 ns of routing each, and the block RAM
outputs:

* The DP16KD of each history FIFO, and of the thumbnail queue, has a clock-to-output time of 4.85
  to 5.05 ns, and its word goes straight into a fabric register (6.9 to 7.1 ns). The output
  register of the block RAM would remove this at one more clock of read latency, which the shared
  FIFO does not have.
* On the pixel clock, the Gray decode of the read pointer on the write side of `async_fifo` fails
  133 MHz on one seed (130.3 MHz). The decode could move ahead of its register in the same way as
  the read side, which was not changed here.
* The packer's choice of the next entry now feeds the dropped word count and the FIFO data (6.7 to
  7.7 ns over the runs above), about 1 ns longer than before the line start wait, so the pixel
  clock is close to 133 MHz on some seeds.

Hold was not examined, and the SDRAM pad timing was not run.

## Fourth pass: block RAM output registers and flags

This pass was run with the project's own carry map, as `scripts/synth.sh` does it, so its figures
are not comparable with the tables above. The synthesis line of the commands above was changed in
three places: `read_verilog -lib +/ecp5/cells_bb.v` comes first, `rtl/common/ecp5_blackboxes.sv`
and `rtl/common/ram_sdp_registered.sv` are read with the other files, and the single
`synth_ecp5` is replaced by the carry map steps:

```
synth_ecp5 -nowidelut -top memory_domain -run begin:map_gates;
techmap -map +/techmap.v -map scripts/carry_map.v; opt -fast;
synth_ecp5 -nowidelut -top memory_domain -run map_ffs:;
setattr -unset syn_useioff t:TRELLIS_FF; setattr -set keep 1 t:TRELLIS_FF;
delete t:\$_TBUF_; opt_clean; stat; write_json chains.json
python3 scripts/carry_ends.py chains.json memory_domain.json
```

nextpnr ran as before with `--threads 1` and `--detailed-timing-report`, on seeds 1 to 4, three
at a time. The committed RTL gave 128.0 to 139.7 MHz on the memory clock with this flow. The
worst paths were one of each kind that the last pass left:

```
seed 1: cutter.buffer_write_pointer -> 6 LUTs -> buffer read enable -> collision flip-flop CE   7.47 ns
seed 2: writer.fill_step -> fill_complete -> head_state LSR, 6 LUTs                             7.81 ns
seed 3: history FIFO DP16KD DOA10 (4.85 ns) -> 2.30 ns of routing -> writer high_half           7.16 ns
seed 4: writer.slot_valid -> out_count, pick -> slot_valid_next -> grant LSR                    7.36 ns
```

### Block RAM output registers

Yosys maps every inferred RAM with `REGMODE` "NOREG". The DP16KD then has a clock-to-output time
of 4.85 to 5.05 ns, against 0.84 ns with "OUTREG", so a word that goes straight into a flip-flop
already needs most of the 6 ns period. `ram_sdp_registered` places the DP16KD by hand with the
output register on. Its words appear two clocks after the address, and its `output_enable` drives
OCE. In the thumbnail queue and the read buffer the register replaces the fabric register that
took each word (`queue_word`, and `buffer_word` with OCE on `buffer_move`), so both are unchanged
clock for clock. Neither reads a word in the clock that writes it, so the collision logic that
Yosys had put behind them (218 and 139 flip-flops) went too.

`async_fifo` has a new parameter `OUTPUT_REGISTER`, which only the history FIFOs set. The head
word then waits in the output register and the next one in the RAM latch, and the RAM reads from a
fetch pointer that runs up to two words ahead of the head. The read pointer that crosses to the
write side still moves only when a word is taken, so the crossing is unchanged. A half that reaches
an empty FIFO arrives one memory clock later than before. This is the one change of this pass that
is seen at the ports, and the design page states it.

At x36 the low half of a word leaves on DOA. nextpnr launches DOA from CLKB at x36 (the report's
net timings of the history FIFO show `DOA0 posedge clock`), but takes its delay from `REGMODE_A`.
Both ports are therefore set to "OUTREG" at x36, as a PDPW16KD would be, and both OCE pins follow
`output_enable`. That the silicon clocks the x36 DOA register from CLKB, as nextpnr and the
project's DP16KD model assume, matters for the history FIFO, whose CLKA is the pixel clock. It
was not checked on hardware.

### Flags and duplicated registers

The other fixes keep the behaviour at the ports clock for clock, except for the two counters
noted:

* The writer keeps `head_active`, `head_done`, `front_data` and `front_finish` as copies of its
  head states and front kinds. The slot load, the consume decision and `all_done` are formed from
  them. A head is only active while a line is collected, which makes the phase compare redundant.
* The round-robin grant is searched for both outcomes of the pick, from requests that do not
  depend on the pick, and the pick selects one. `any_slot` and the room for a pick are registers
  formed from the next state.
* The writer compares both held words with the line and picks the front one after the compare.
  The fill is set up while the writer is idle, every fill step loads its range whether it is used
  or not, and the used steps come from a register. The heads return to waiting a clock after the
  fill, still a clock before a line can open.
* The cutter forms the window offsets and half height a stage earlier, compares the ends of a run
  while its flags settle, and selects the row byte apart from the entry bytes.
* `write_overruns` and the thumbnail drop count take their steps a clock late. The requests open
  at a reset move into the drop count in the clock after the reset starts.
* The Gray decode in `async_fifo` forms each bit from the bits above it, so Yosys builds a tree
  for every bit. It had been one chain of ten LUTs on the write side.

## Results of the fourth pass

| Seed | Memory clock before | Memory clock after | Pixel clock before | Pixel clock after |
|---|---|---|---|---|
| 1 | 133.83 MHz | 153.92 MHz | 134.01 MHz | 151.15 MHz |
| 2 | 128.02 MHz | 154.49 MHz | 151.19 MHz | 148.63 MHz |
| 3 | 139.72 MHz | 155.91 MHz | 140.06 MHz | 154.87 MHz |
| 4 | 135.92 MHz | 154.20 MHz | 139.24 MHz | 140.45 MHz |

| Resource | Before | After |
|---|---|---|
| LUT4 (Yosys) | 4,333 | 4,219 |
| CCU2C | 977 | 1,031 |
| TRELLIS_FF | 6,020 | 5,536 |
| TRELLIS_COMB (nextpnr) | 6,289 | 6,283 |
| DP16KD | 9 | 9 |

The pixel clock meets 133 MHz on all four seeds. The memory clock misses 167 MHz on all four, by 11
to 13 MHz. What limits it now is logic depth on short paths spread over the writer and the cutter,
each at 6.4 to 6.5 ns with six or seven LUTs and no block RAM:

```
ERROR: Max frequency for clock       'clock': 153.92 MHz (FAIL at 167.00 MHz)
seed 1: cutter.entry_byte -> header and dropped byte select (6 LUTs) -> thumbnail_data    6.50 ns
seed 2: writer.range_marks -> fill setup (5 LUTs) -> fill_step LSR                        6.47 ns
seed 3: writer.held_store -> front word select (5 LUTs) -> start_line                      6.41 ns
seed 4: writer.line -> 32-bit compare as a chain of 7 LUTs -> stored_match                 6.48 ns
```

Yosys maps wide compares and multiplexers as chains of LUTs wherever its own delay model sees
slack, so a path only shortens when a register cuts it. The next steps would be a shift register
for the entry bytes of the cutter (about 160 flip-flops), the line compare split over two clocks,
and the start line taken from the front word register a clock later. An intermediate netlist of
this pass, logically the same as the final one but with some statements in another order, gave
145.9 to 158.3 MHz, so a seed moves by up to 8 MHz from one netlist to the next.

## Behaviour check of the fourth pass

The memory unit testbench passed with 162 checks and no listed miss after each group of changes,
the last on the final RTL. On the tree with the host changes of the same pass, the host (139),
link (85), crossing (23) and board (28) testbenches passed, `make lint docs` was clean, and
`tests/top/run.sh short` passed its 2,362 checks with the slowest record at 1.02 line times.
`make synth pack` gave 196 DP16KD, 41,638 LUT4 and 54,750 flip-flops, and 64,804 TRELLIS_COMB
after packing. `tests/top/run.sh xcheck` stops in Icarus at an explicit cast that it wants in
`rtl/link/link_trainer.sv` line 429, which this pass did not touch, so the four-state run was not
checked. No clock-for-clock comparison with the previous RTL was run in this pass. Hold was not
examined, and the SDRAM pad timing was not run.

## Fifth pass: 167 MHz

This pass was run on commit 5052b29 with the commands of the fourth pass,
with the files read in this order: `cells_bb.v` with `-lib`, then `fg_pkg`, `ecp5_blackboxes`,
`async_fifo`, `ram_sdp`, `ram_sdp_registered`, `sync_bits`, `history_packer`, `history_writer`,
`thumbnail_cutter`, `sdram_controller` and `memory_domain`. nextpnr ran with `--threads 1` and
`--detailed-timing-report` under `nice -n 10`, two seeds at a time. The committed RTL of the
fourth pass (f7ae308) gave 143.02 to 149.25 MHz on seeds 1 to 4 with this command, against
153.92 to 155.91 MHz in the fourth pass, so the netlist of that pass was not quite the one
that this file order gives. The table below compares runs of this command only.

The committed RTL failed at 12, 8, 10 and 19 groups of flip-flops on seeds 1 to 4, between
6.0 and 7.0 ns, of the kinds that the fourth pass listed. The rough count comes from the arrival times
in the detailed net timings of the report. The worst two:

```
seed 1: cutter.entry_byte -> 32-byte entry select (6 LUTs) -> thumbnail_data         6.99 ns
seed 2: cutter.rows_pending -> window decision (6 LUTs) -> entry_last LSR            6.70 ns
```

Yosys maps every cone to the depth of the deepest path of the whole netlist, because abc9 takes
that depth as its target. The pixel-clock packers keep six levels, so memory-clock cones with
four levels of logic were mapped as chains of six. A register helps only where it cuts the
cone, and a small function kept as a net (`keep`) is the only way to hold a cone at its own depth.
The fixes are clock for clock, except the two noted:

* The cutter sends bytes 1 to 20 of an entry from a shift register loaded as byte 0 leaves, and
  selects the row byte with a one-hot lane. The window clamp compares the centre with both
  limits beside the subtraction, and the window decision, the byte steps and the ends of a
  header and a group are kept nets. The read buffer's empty flag is a register. The last byte
  of a window and of its group, the first group's rows, the run-end compares and the rows left
  to ask for are registers set ahead, and every field of the decision's outcomes is loaded in
  each clock of the decision.
* The writer decodes the kind of a word as its high half arrives, keeps the kind flags of both
  outcomes of the consume decision as nets, and keeps the decision in two levels. The head
  state is three flags. The line compare of a waiting start is a tree of two-bit compares kept
  as nets, and the front word's match is one register. The start line, the fill masks and last
  words, the used fill steps and the end of the fill come from registers, and the line after
  the last is compared a byte at a time.
* The controller loads address and bank in every clock from its state, so its decisions give
  only the command, and takes a waiting read on its own flag. The SDRAM address and bank pins
  therefore change between commands. The power-up wait ends on a flag.
* The cutter counts a taken read segment a clock after the accept and keeps the request up for
  that clock, which the controller ignores because it is still reading.
* The fetch compare of `async_fifo` with the output register, used only by the history FIFOs,
  is a tree of two-bit compares kept as nets.

The SDRAM I/O registers and the ports of the domain did not appear among the failing endpoints
of any run, so neither was given another stage. The input ports are not timed out of context,
so the host side of the thumbnail handshake (`thumbnail_ready` into the cutter's byte steps)
is not covered by these figures.

| Seed | Memory clock before | Memory clock after | Pixel clock before | Pixel clock after |
|---|---|---|---|---|
| 1 | 143.02 MHz | 165.23 MHz | 144.49 MHz | 149.19 MHz |
| 2 | 149.16 MHz | 169.18 MHz | 145.41 MHz | 151.98 MHz |
| 3 | 148.28 MHz | 169.61 MHz | 144.61 MHz | 141.62 MHz |
| 4 | 149.25 MHz | 173.04 MHz | 140.88 MHz | 144.13 MHz |

| Resource | Before | After |
|---|---|---|
| LUT4 (Yosys) | 4,211 | 4,101 |
| CCU2C | 1,031 | 1,063 |
| TRELLIS_FF | 5,536 | 5,990 |
| TRELLIS_COMB (nextpnr) | 6,275 | 6,229 |
| DP16KD | 9 | 9 |

The memory clock meets 167 MHz on seeds 2, 3 and 4 and misses it on seed 1 by 1.8 MHz. The
pixel clock meets 133 MHz on all four. The worst paths after the pass:

```
ERROR: Max frequency for clock       'clock': 165.23 MHz (FAIL at 167.00 MHz)
seed 1: cutter.thumbnail_valid -> out_free, rows_step, word_used, fetch -> buffer CEB   6.05 ns
seed 2: fifo read_pointer -> read_level subtraction -> writer.level_low                   5.91 ns
seed 3: writer.out_count -> queue push -> out_first CE                                    5.90 ns
seed 4: fifo write_reset_sync -> fetch -> history FIFO CEB                                5.78 ns
```

The netlist moves a seed by up to 13 MHz between versions that are the same logic. Writing the
writer's four kind flags as one packed structure, with the same selects, gave 152.7 and
159.3 MHz on seeds 1 and 2. With that structure, two more steps that each shortened one of the
paths above (the buffer fetch taken from the byte handshake directly, the controller's choice
in IDLE kept as nets) gave 146.4 to 166.0 MHz over seeds 1 to 4. All three were taken out
again, so the writer keeps the four selects written out. The committed netlist is the one
measured, cell for cell.

## Behaviour check of the fifth pass

The memory unit testbench passed its 162 checks with no listed miss on the final RTL. Its
testbench was also built from the committed RTL of the fourth pass (f7ae308) and from the final
RTL, and eight runs (`ci_short`, `stalled`, `records_close`, `queue_gaps`,
`reset_memory_midline`, `offsets_plus16`, `rate_39k`, `reset_pixel`) were given the same
inputs. Their event logs (line starts and completions, records taken, every READ at the pins,
resets and register accesses, each with its clock), thumbnail logs (every group with the
clocks of its first and last byte) and dumped rows were identical, so the change is clock for clock at these points. The same comparison of a
`ci_short` run with `thumbnail_ready` stalls against one without them reported the difference
in the thumbnail log. No SDRAM command other than READ was compared clock by clock, and the
comparison testbench is not kept in the repository.

`make lint` and `make docs` were clean, and `tests/top/run.sh short` passed its 2,490 checks,
with the slowest record at 1.02 line times and all 19 thumbnails equal to the model's. The
crossing testbench, which uses `async_fifo` without the output register, passed its 23 checks.
The label, pixel, link, host and ports testbenches, the four-state run and hold were not run in
this pass, and the SDRAM pad timing was not run.
