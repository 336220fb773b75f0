# Labeler timing after the two-line accumulator bound

Commit 2450325 keeps the sums of a root of one line in the run sums and drops the cut list, and
the labeler then missed 100 MHz out of context on both seeds, at 88.99 and 86.30 MHz. Two
paths from block RAM outputs were moved behind registers without changing a record or a clock
of the worst lines. The labeler now reaches 108.38 and 114.09 MHz, and it grew by 65
TRELLIS_COMB (1.6%). The merger did not change between f7ae308 and 2450325 and was not run
again.

## Commands

The flow is that of the second cut, with one nextpnr thread and both seeds side by side under
`nice -n 10`. Each step was synthesized from a copy of its sources.

```
yosys -p "read_slang rtl/common/fg_pkg.sv rtl/label/label_pkg.sv rtl/label/label_ram.sv
          rtl/label/label_fifo.sv rtl/label/run_matcher.sv rtl/label/blob_labeler.sv
          --top blob_labeler; synth_ecp5 -nowidelut -top blob_labeler -run begin:map_gates;
          techmap -map +/techmap.v -map scripts/carry_map.v; opt -fast;
          synth_ecp5 -nowidelut -top blob_labeler -run map_ffs:;
          write_json build/labeler_chains.json; stat"
python3 scripts/carry_ends.py build/labeler_chains.json build/labeler.json
nextpnr-ecp5 --threads 1 --85k --package CABGA554 --speed 7 --json build/labeler.json
             --out-of-context --freq 100 --placer static --seed 1 --report build/labeler_report.json
bash tests/units/label/run.sh
```

Without `--timing-allow-fail` nextpnr ends with an error on a run that misses 100 MHz, after
it has written the critical path and the report, so the failing figures below are its last
lines.

## Run buffer into the walk's word

```
Info:   clk-to-q  5.05  5.05 Source runs_memory.memory.0.1.DOB7          2450325, seed 2
Info:      setup  0.00 11.59 Source c_data_TRELLIS_FF_Q_83.DI
ERROR: Max frequency for clock 'clock': 86.30 MHz (FAIL at 100.00 MHz)
```

In the walks, M formed the word of a root of one line from the run buffer's output, so the area
subtract and its increment (two carry chains) followed the 5.05 ns clock to output of the block
RAM into `c_data`. Seed 1 failed on the same path at 88.99 MHz. The run's columns are now
registered beside `c_data`, and the event's area, x_min and x_max are formed from them after the
register. The word that C forms for such a root lacks the columns, which does not matter
because a root of one line is never written back by a walk.

## Accumulator into the cut

```
Info:   clk-to-q  4.85  4.85 Source accumulator_memory.memory.0.3.DOA6   c0b21c2, seed 2
Info:      setup  0.00 10.96 Source c_op_TRELLIS_FF_Q_30.DI
ERROR: Max frequency for clock 'clock': 91.24 MHz (FAIL at 100.00 MHz)
```

With the first fix, seed 1 passed at 101.99 MHz on this path and seed 2 failed on it. The cut of
a root at its 4,096th line compared the accumulator's first line, seen bit and x_min straight
from the block RAM, and the result chose the combine stage's load or empty word, six LUTs in
all. The cut is now judged on the registered `c_data` in C. A cut word is emptied by a clear of
`a_value` as it is taken, which keeps the compare off the combine adders. A first try that
emptied the word at the accumulator's write port passed at 108.78 and 116.96 MHz, but its
write-data select took 109 LUT4 more than the clear, so it was not kept.

## Result

| blob_labeler (one) | Fmax, seed 1 | Fmax, seed 2 | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| Before (2450325) | 88.99 MHz | 86.30 MHz | 2,655 | 431 | 82 | 2,670 | 16 | 4,011 |
| Walk columns after the register (c0b21c2) | 101.99 MHz | 91.24 MHz | 2,733 | 446 | 82 | 2,695 | 16 | 4,119 |
| Cut judged in C, cleared in `a_value` (after, e099d27) | 108.38 MHz | 114.09 MHz | 2,690 | 446 | 82 | 2,694 | 16 | 4,076 |

The label testbench passed 100 checks with 0 failed at 2450325, c0b21c2 (in the copy above)
and e099d27. The worst paths that remain are older ones. Seed 1 runs from the matcher's queue through its
run limit into the queue enables (9.23 ns), and seed 2 from `r_current` through the resolver's
decision into the union queue's data register (8.77 ns).

| Worst line (`bash tests/units/label/run.sh`) | Before (2450325) | After (e099d27) | Budget |
|---|---|---|---|
| `worst_line_unions`, WORST_LINE_CYCLES | 1,588 | 1,588 | 2,500 |
| `worst_line_unions`, line ends apart, unpaced | 1,590 | 1,590 | 2,500 |
| `worst_line_unions`, first run to line end, paced | 1,894 | 1,894 | 5,000 |
| `worst_line_closes`, WORST_LINE_CYCLES | 1,585 | 1,585 | 2,500 |
| `worst_line_closes`, line ends apart, unpaced | 2,405 | 2,405 | 2,500 |
| `worst_line_closes`, first run to line end, paced | 3,456 | 3,456 | 5,000 |

At e099d27 `make units` passed 594 checks with 0 failed and the 8 listed misses of the
crossing testbench. `make top-short` passed 2,822 with 0 failed and its one listed miss
(`i2c_received_held`), and its 14 records matched the model, with the worst label line at 2,286
label clocks from first run read to line-end record. `make xcheck` found no unknown value in
790 samples, `make lint` was clean and `make model-tests` passed 232.

## Failed or not checked

The c0b21c2 row was measured on a copy in which the event columns came from a whole word
instead of three signals, the form that failed lint for its unread bits. The logic is the same,
and the committed form was not placed again. The out-of-context netlist is head 0, whose column
base is zero, so the base adders of heads 1 to 3 were not timed, although they now sit between
registers. Only seeds 1 and 2 were run. Hold was not looked at, and the whole design
was neither packed nor placed.
