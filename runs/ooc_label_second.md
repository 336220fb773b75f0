# Second cut of the blob labeler

The whole design packed into 63,887 TRELLIS_COMB of 83,640 (76%) at db5702c and had not
routed, and the four labelers were its largest unit. This run cut one labeler from 4,987 to
3,689 TRELLIS_COMB (26% fewer) and from 2,978 to 2,427 flip-flops. The records, events and line-end entries, the
labeler's memories and ports and the fragment event format did not change. The labeler reaches
114.38 and 113.55 MHz out of context on seeds 1 and 2, and the worst lines of the label
testbench take as many clocks as before. The whole design now packs into 58,602 TRELLIS_COMB
(70.1%).

## Commands

```
yosys -p "read_slang rtl/common/fg_pkg.sv rtl/label/label_pkg.sv rtl/label/label_ram.sv
          rtl/label/label_fifo.sv rtl/label/run_matcher.sv rtl/label/blob_labeler.sv
          --top blob_labeler; synth_ecp5 -nowidelut -top blob_labeler -run begin:map_gates;
          techmap -map +/techmap.v -map scripts/carry_map.v; opt -fast;
          synth_ecp5 -nowidelut -top blob_labeler -run map_ffs:;
          write_json build/labeler_chains.json; stat"
python3 scripts/carry_ends.py build/labeler_chains.json build/labeler.json
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/labeler.json --out-of-context
             --freq 100 --placer static --seed 1 --report build/labeler_report.json
bash tests/units/label/run.sh
```

Each step was synthesized from a copy of its sources and placed and routed with `--seed 1` and
`--seed 2`. TRELLIS_COMB is taken from the nextpnr utilisation and the cell counts from `stat`.
Every step passed the label testbench (94 passed, 0 failed).

## Where the logic was

The LUTs of the first netlist were traced forward to the registers and memories that they
feed, with a script that was not kept. The combine stage's inputs to `a_value` took about 850
TRELLIS_COMB, the matcher's queue of previous runs 494, the forwarding into `c_data` 297, the
matcher's input words 172, the accumulator write port 170 and the matcher's token words 112.

## Cuts

The combine stage added the base word, the united root's word and the run in three-input
adders, and took x_min and x_max from three pairwise compares. A run is now added by its first
token, which loads a root, starts a fragment or touches the current root and never unites two
roots, so every adder and every box compare has two inputs. The run's area enters as its span
with the carry in set. The listing and the cut check stay with the token that finishes the
run. Every sum and box is formed from the same terms in another order, so an accumulator
holds the same word as before once the last token of a run has passed C, and only such words
are written back.

The matcher wrote its queues at a computed index behind a shift, and Yosys built three
multiplexers a bit. Every word is now loaded or shifted under its own enable. The queue of
previous runs holds three words and the token queue two instead of four each, which still
passes a run and a token every clock, and the worst lines did not change.

M forwarded the accumulators evicted in the two clocks before it through a 140-bit three-way
multiplexer and kept its own copy of `a_value`. Q now marks each word whose root the decision of
the clock evicts, as it does for the match bits, and R holds such a touching token for two
clocks or one, so its read follows the write. With the wait removed, 39 of the 94 checks of
the label testbench failed on mismatched records, and 39 failed as well with the two-clock wait
cut to one, so the random webs make both kinds of read.

The walks wrote back through their own 140-bit register and a second multiplexer on the write
port. C is idle in the walks, and it now forms the word, which leaves `a_value` as the only
write data. A close passes the word with the run limit mark set, and a cut or flush loads an
empty word that keeps the first line, polarity and marks.

The smaller cuts: the five queues that can never fill no longer test a write against a full
queue, a FIFO's full flag compares the pointers instead of their difference, the age of a cut
root comes out of the subtraction as 4,095 without a multiplexer, and the worst line is kept
by an equality test on the stepping line count instead of a 32-bit magnitude compare.

## Timing

```
Info: Max frequency for clock 'clock': 106.12 MHz (PASS at 100.00 MHz)     before, seed 1
Info:   clk-to-q  0.46  0.46 Source c_op_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  9.42 Source a_value_TRELLIS_FF_Q_64.DI
Info: Max frequency for clock 'clock': 114.38 MHz (PASS at 100.00 MHz)     after, seed 1
Info:   clk-to-q  0.46  0.46 Source matcher.input_word_TRELLIS_FF_Q_29.Q
Info:      setup  0.00  8.74 Source matcher.queue_TRELLIS_FF_Q_182.CE
Info: Max frequency for clock 'clock': 113.55 MHz (PASS at 100.00 MHz)     after, seed 2
Info:   clk-to-q  0.46  0.46 Source matcher.input_word_TRELLIS_FF_Q_33.Q
Info:      setup  0.00  8.81 Source matcher.queue_TRELLIS_FF_Q_73.CE
```

The path through the combine adders left the top of the list, and the matcher's step decision
into the enables of its queues now leads on both seeds. The three-word queues step had
its worst path on seed 2 from the absorbed-label queue's block RAM (5.05 ns clock to output)
through the free-label write multiplexer into the free-label block RAM, at 103.11 MHz. That
path is unchanged by the cuts, and the last two steps passed above 113 MHz on both seeds.

## Result

| blob_labeler (one) | Fmax, seed 1 | Fmax, seed 2 | LUT4 | CCU2C | DPR16X4 | FF | EBR | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| Before (db5702c) | 106.12 MHz | 111.45 MHz | 3,453 | 520 | 82 | 2,978 | 18 | 4,987 |
| Run added by its first token, matcher enables, unchecked queues (20b1870) | 116.04 MHz | 114.71 MHz | 2,926 | 439 | 82 | 2,995 | 18 | 4,298 |
| Walk word formed in C (5f12ba6) | 113.66 MHz | 118.09 MHz | 2,786 | 439 | 82 | 2,717 | 18 | 4,158 |
| Three-word matcher queues, smaller cuts (bbd07cb) | 117.66 MHz | 103.11 MHz | 2,643 | 415 | 82 | 2,601 | 18 | 3,967 |
| Wait in R instead of forwarding in M (1b00adb) | 109.63 MHz | 119.62 MHz | 2,369 | 415 | 82 | 2,445 | 18 | 3,693 |
| Lint fix of the combine stage (c601355) | 113.78 MHz | 113.66 MHz | 2,388 | 415 | 82 | 2,445 | 18 | 3,712 |
| Only touching tokens held, two-word token queue (after, 0509484) | 114.38 MHz | 113.55 MHz | 2,365 | 415 | 82 | 2,427 | 18 | 3,689 |

The whole design was synthesized with `make synth pack` (`scripts/synth.sh` and
`scripts/pack_only.sh`), once from an export of db5702c and once from 0509484. It packs into
5,285 fewer TRELLIS_COMB, 70.1% of the device.

| Whole design, packed | Before (db5702c) | After (0509484) |
|---|---|---|
| LUT4 after synthesis | 41,111 | 36,696 |
| CCU2C after synthesis | 9,452 | 9,017 |
| TRELLIS_COMB (of 83,640) | 63,887 (76.4%) | 58,602 (70.1%) |
| TRELLIS_FF (of 83,640) | 54,602 | 52,398 |
| DP16KD (of 208) | 196 | 196 |

| Worst line (`bash tests/units/label/run.sh`) | Before | After | Budget |
|---|---|---|---|
| `worst_line_unions`, WORST_LINE_CYCLES | 1,589 | 1,589 | 2,500 |
| `worst_line_unions`, line ends apart, unpaced | 1,591 | 1,591 | 2,500 |
| `worst_line_unions`, first run to line end, paced | 1,895 | 1,895 | 5,000 |
| `worst_line_closes`, WORST_LINE_CYCLES | 1,588 | 1,588 | 2,500 |
| `worst_line_closes`, line ends apart, unpaced | 2,406 | 2,406 | 2,500 |
| `worst_line_closes`, first run to line end, paced | 3,456 | 3,456 | 5,000 |

The wait in R costs a clock or two only when a line comes back to a fragment that it left one
or two tokens before, which neither worst line does.

## Where more can be saved

The following cuts change the architecture and were not made. The figures are estimates from
the traced netlist, not measurements.

* The seam positions of a line arrive only in its end-of-line entry, so the labeler keeps the
  first and last 16 runs in LUT RAM (20 DPR16X4) and classifies them in a pass of its own. If
  the positions arrived before the line's first run, the sweep could classify the runs, and
  the two tables and most of the edge pass would go, about 300 TRELLIS_COMB a labeler.
* The seam-label and union queues and the flush list each hold 64 words in LUT RAM, and each
  needs a four-way read multiplexer behind its DPR16X4, about 140 LUT4 for the three.
* PEAK_LABELS, WORST_LINE_CYCLES and SLOT_OVERFLOWS take about 200 TRELLIS_COMB a labeler.
  Narrower registers, or one set kept by the merger for all heads, would need a change to the
  register map.
* Giving a root an accumulator only once its fragment spans two lines would remove no logic.
  The sums of a fragment that lives for one line must still be kept until the close walk of
  the next line, so C and the walks keep their width. At best the accumulator table could lose
  half its depth (4 of 8 EBR) if the new fragments of a line had a second table of their own.

## Failed or not checked

Commits 20b1870 to 1b00adb fail `make lint`, because parts of two accumulator words in the
combine stage were left unread. Commit c601355 reads them, and lint passes from there on. The
whole design was packed but not placed and routed, so whether it now routes is open. Hold was
not looked at. `bash tests/top/run.sh short` passed on c601355 and 0509484 (2,362 passed,
14 records matched), and on the earlier commits only the label testbench was run. The events themselves are not compared by the label testbench, only the records
and line-end entries that the merger makes from them.
