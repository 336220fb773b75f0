# Out-of-context timing of the memory domain

`memory_domain` (stitcher and history writer, SDRAM controller, thumbnail cutter) was placed and
routed out of context with the memory clock at 167 MHz (125 MHz times 4/3) and the pixel clock of
the packers at 133 MHz. The memory clock does not meet its target. The RTL as committed reached
121 to 133 MHz over eight seeds (median 129 MHz), and the present RTL reaches 123 to 138 MHz
(median 134 MHz) in the same number of packed logic cells. The pixel clock meets 133 MHz on every
seed of the present RTL. The worst paths that are left run through the shared `async_fifo` and the
block RAM inside it, so the memory clock still has little margin over 125 MHz in the full device.

## What was timed

nextpnr cannot pack a flip-flop marked `syn_useioff` without a pad, and it has no cell for a
tristate buffer out of context. After synthesis the attribute was removed, so the I/O registers are
timed as fabric flip-flops, every flip-flop was kept, and the 64 tristate buffers of `sdram_dq`
were deleted. The write data and enable flip-flops stay in the netlist but drive nothing. The pad
side of the SDRAM interface is covered by the I/O timing budgets page, not by this run.

## Commands

```
yosys -p "read_slang rtl/common/fg_pkg.sv rtl/common/async_fifo.sv rtl/common/ram_sdp.sv
                     rtl/common/sync_bits.sv rtl/memory/history_packer.sv rtl/memory/history_writer.sv
                     rtl/memory/thumbnail_cutter.sv rtl/memory/sdram_controller.sv
                     rtl/memory/memory_domain.sv --top memory_domain;
          synth_ecp5 -nowidelut -top memory_domain;
          setattr -unset syn_useioff t:TRELLIS_FF; setattr -set keep 1 t:TRELLIS_FF;
          delete t:$_TBUF_; opt_clean; stat; write_json memory_domain.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json memory_domain.json --out-of-context
             --freq 167 --placer static --seed N --pre-pack clocks.py --report memory_domain_report.json
```

`clocks.py` holds `ctx.addClock("clock", 167)` and `ctx.addClock("pixel_clock", 133)`. Seeds 1 to
8 were run side by side, one core each, on the committed RTL and on the present RTL. Cell counts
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

## Results

Seed 6 of the present RTL, and the other kinds of worst path over the eight seeds:

```
ERROR: Max frequency for clock       'clock': 138.01 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.46  0.46 Source writer.g_cross[3].fifo.read_enable_TRELLIS_FF_Q.Q
Info:      setup  0.30  7.25 Source writer.g_cross[3].fifo.storage.memory.0.0.CEB
Info: 2.44 ns logic, 4.81 ns routing

seeds 6, 7, 8: writer read enable -> async_fifo read_next, fetch -> DP16KD CEB   7.25-7.46 ns
seeds 3, 4:    writer.slot_valid -> slot taken, next slots -> writer.grant LSR   7.59-7.76 ns
seeds 1, 2:    writer.write_valid -> controller write handshake -> byte_mask LSR 7.47-8.14 ns
seed 5:        writer.write_urgent -> controller IDLE decision -> wait_count     7.41 ns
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
| Present | 1-8 | 122.9-138.0 | 138.1-169.8 | 3,945 | 841 | 5,704 | 6,129 | 7 |

The last two steps gained no speed. They made the drop-run compare exact again, because the
compare of the previous step lost a dropped entry when the run moved on in the clock in which the
next window was placed, which records taken four clocks apart can cause. The writer's queue of
two words was first inferred as 21 DPR16X4, which cost more packed cells than it saved, and is now
two registers. The present RTL has 19 more LUT4, 14 fewer CCU2C and 126 more flip-flops than the
committed one, and one TRELLIS_COMB fewer.

## Behaviour check

The present RTL was compared with the committed RTL in a testbench that drives both versions with
the same random stimulus: the four head streams with blank, lost, skipped and renumbered lines and
moving seams, records with close, old and future windows, bursts that fill the queue, stalls of
`thumbnail_ready`, setting changes and resets of both domains. Each version drives two x32 device
models, which check the SDRAM timing. The check compares the writes to each SDRAM address in
order, the reads, every thumbnail byte and the register outputs. Sixteen runs of 3,000,000 memory
clocks, with four kinds of stimulus, found no difference. Every step that is meant to be exact
was also compared clock for clock with the step before it. A fault planted in the byte lane flag
was found at once, and so was the inexact drop-run compare, by the stimulus that fills the queue. The top-level
short run passes with the present RTL.

## What is left

The memory clock is short of 167 MHz by about a fifth. Three of the eight seeds end in
`async_fifo`, which is shared and was not changed here, and its block RAM limits the others next:

* The read side of each history FIFO adds the read enable to its pointer, compares the sum with
  the write pointer and enables the block RAM in the same clock. The writer already drives the
  read enable from a flip-flop. Keeping `read_pointer + 1` in a register and choosing between two
  registered compares would take the adder off this path.
* The DP16KD of each history FIFO has a clock-to-output time of 4.85 to 5.05 ns, and its word
  goes straight into the writer's half registers (7.0 to 7.4 ns on some seeds of the earlier
  steps). The output register of the block RAM would remove it at one more clock of FIFO latency.
* On the pixel clock, the Gray decode of the read pointer in `async_fifo` failed 133 MHz on one
  seed of the committed RTL (128.0 MHz).

The other worst paths (the writer's slot grant, the controller's write handshake and the
cutter's 32-to-1 header byte select at 7.1 ns) are spread over the writer, the controller and the
cutter with 5 to 6.5 ns of routing each, and each fix so far moved the worst path to the next one
of about the same length.

Hold was not examined, and the SDRAM pad timing was not run.
