# Long top-level runs at 30,000 lines a second

The long mode of the top-level testbench ran the real top at the bit level, with every head sending
over its 7:1 LVDS lanes at 560 Mb/s a pair, both SDRAM device models with their timing checks on, the
PHY and host model, and the trigger taken from the encoder at four counts a line. No word-level
shortcut was used in any of these runs. The flat-field coefficients were written straight into the
RAMs (`+backdoor_coefficients`), as in every long run. The two burst runs and the 2,000-line run used
the testbench files of commit 84106d8. The 900-line run was built and prepared from commit 7fffce6 and
checked with the host script of 84106d8. The host has 15 cores, and its load stood between 18 and 60
while the runs went.

The full length was not reached. The requirement is at least 5,000 lines of `full_web`, and the host
gave 6 to 45 lines a minute, so 5,000 lines would have taken two to fourteen hours. The runs below are
the longest slices that fitted, and the two burst webs of the review were run on their own, because
`full_web` holds them only from line 2,951 on.

## Commands

```
TOP_LINES=900 TOP_THREADS=1 TOP_TIMEOUT=9000 nice bash tests/top/run.sh long
TOP_LINES=2000 TOP_BUILD=build/top/long_2000 TOP_TIMEOUT=9000 nice bash tests/top/run.sh long
TOP_CASE=tests/cases/webs/burst_2048_closes.json TOP_LINES=180 TOP_BUILD=build/top/long_burst_2048_closes nice bash tests/top/run.sh long
TOP_CASE=tests/cases/webs/burst_back_to_back.json TOP_LINES=180 TOP_BUILD=build/top/long_burst_back_to_back nice bash tests/top/run.sh long
```

## Results

| Figure | `full_web` 0 to 1,999 | `full_web` 0 to 899 | `burst_2048_closes` | `burst_back_to_back` | Limit |
|---|---|---|---|---|---|
| Checks | 8,533 passed, 0 failed | 2,509 passed, 0 failed | 3,834 passed, 0 failed | 4,416 passed, 0 failed | |
| Line rate (encoder) | 30,000 a second | 30,000 | 30,000 | 30,000 | 30,000 +- 30 |
| Pixel rate per head | 160.0 Mpx/s | 160.0 | 160.0 | 160.0 | 160 Mpx/s |
| Records matched | 1,832 | 191 | 1,304 | 1,560 | every one sent |
| Records dropped late, reported | 0 | 0 | 2,792 | 6,632 | the missing ones, exactly |
| Slowest record after its close line starts | 5.12 line times | 1.16 | 6.22 | 6.49 | 8 |
| Thumbnails matched byte for byte | 493 | 180 | 93 | 101 | |
| Thumbnails dropped, queue full (reason 3) | 1,338 | 0 | 0 | 0 | allowed |
| SDRAM writes | 491.5 MB/s | 491.5 | 491.5 | 491.5 | 468 MB/s at least |
| Thumbnail stream, first to last group | 35.4 MB/s | 33.6 | 114.9 | 114.8 | about 110 to 119 MB/s |
| Labelers' `WORST_LINE_CYCLES` | 38 to 1,078 | not read | 548 to 564 | 1,065 to 1,084 | 2,500 |
| Worst merger line | 386 clocks | not timed | 371 | 406 | 2,500 with the labeler |
| First run to line end, worst | 1,406 clocks | 398 | 2,452 | 3,023 | a latency |
| Record FIFO peak | 423 of 512 | 1 | 511 | 511 | 512 |
| Run FIFO peak | 139 of 1,024 | 3 | 136 | 138 | 1,024 |
| History FIFO peak | 106 of 512 | 30 | 105 | 105 | 512 |
| Link FIFO peak | 10 of 512 | 10 | 10 | 10 | 512 |
| Receive frame FIFO peak | 8 of 16 | 8 | 8 | 8 | 16 |
| Wall time | 46 min | 27 min | 7 min | 7 min | |

The SDRAM writes are 2,048 words of 8 bytes a line, the 15,664 stitched columns and the metadata,
so 491.5 MB/s at 30,000 lines a second.

Some lines from the reports:

```
[check] 2792 model records not received and 2792 reported dropped: 1396 of line 51, 1396 of line 81
[check] 1304 records match the model, record for record
[check] thumbnails of 64 x 64: 93 match the model byte for byte, 0 wait for rows past the run, 1 cut off by the end of the run, 1210 still queued at the end
[check] WORST_LINE_CYCLES of the labelers [1065, 1084, 1079, 1066], against 2,500
[check] worst merger line 41: 406 label clocks from the last labeler's line end to the line end record
```

Each burst of 2,048 closes sent 652 records and dropped 1,396 as late, which is the figure that the
Budgets page derives for the record FIFO (630 to 650 accepted, about 1,400 dropped). The record FIFO is
then full by design. In both burst webs the thumbnail stream ran at the link's limit from its first
group on, and 1,210 and 1,458 thumbnails, or their dropped entries, were still to come when the run
ended, 100 lines after the last burst. The first 2,000 lines of `full_web` hold the seam drift with its
crossing defects, the diagonal crossings on full 512-run lines from line 1,400, the U shapes and the
first seam straddlers. The 512-run lines fill the cutter's queue, so 1,338 thumbnails were dropped with
reason 3, each with its dropped entry, while every record went out.

## Fixes made during the runs

The first check of the burst runs failed on three rules of the checker, not of the design. Records
reported dropped were failed one by one, so the checker now lets exactly as many model records be
missing as the datagrams report dropped. Thumbnails still queued at the end were failed as never
arrived, so a long run now counts those behind the last thumbnail that arrived. `STREAM_SEQUENCE` was
compared with every datagram received, while thumbnail datagrams go on after the register is read, so
it is now judged between the datagrams received before the request and before its answer.

The label line was first judged by the time from a line's first run read to its line end record
(3,023 clocks in the back-to-back web). The Budgets page counts that time as a latency, so the check
now takes the labelers' `WORST_LINE_CYCLES` plus the testbench's worst merger line, and passes when
their sum is at most 2,500.

| Check | Before | After |
|---|---|---|
| `burst_2048_closes` | 3,825 passed, 1,212 failed | 3,834 passed, 0 failed |
| `burst_back_to_back` | 4,406 passed, 1,461 failed | 4,416 passed, 0 failed |

A first run of 3,200 lines of `full_web` with two Verilator threads made about 6 lines a minute and was
stopped after 120 lines. One thread made 13 to 45 lines a minute on the same host, so the runs above
used one thread.

## Full length, 5,000 lines

`full_web` was then played for its first 5,000 lines in one run, on the RTL of commit 829a4ea (the
labelers cut by a quarter, the async FIFOs showing empty from the clock the far reset arrives) with
the testbench of the same commit, at the bit level with no shortcut. It took 7,660 s of wall time.
19,035 checks passed and one failed: the record FIFO reached its depth of 512 in the double burst of
line 3,042.

```
TOP_BUILD=build/long5000/run TOP_TIMEOUT=14000 nice bash tests/top/run.sh long

[check] 9424 model records not received and 9424 reported dropped: 1396 of line 2951, 1396 of line 2981, 1402 of line 3041, 1914 of line 3042, 1402 of line 3071, 1914 of line 3072
[check] 5068 records match the model, record for record
[check] thumbnails of 64 x 64: 948 match the model byte for byte, 2 wait for rows past the run, 1 cut off by the end of the run, 4117 dropped 3
[check] slowest record left 6.67 line times after the start of its close line
[check] WORST_LINE_CYCLES of the labelers [1065, 1084, 1079, 1066], against 2,500
[check] worst merger line 3041: 406 label clocks from the last labeler's line end to the line end record
[check] FAIL tb_top.dut.crossing.record_fifo.monitor reached its depth of 512
19035 passed, 1 failed
```

| Figure | `full_web` 0 to 4,999 | Limit |
|---|---|---|
| Line rate (encoder) | 30,000 a second over 5,000 triggers | 30,000 |
| Pixel rate per head | 160.0 Mpx/s | 160 Mpx/s |
| Records matched | 5,068, record for record | every one sent |
| Records dropped late, reported | 9,424, exactly the missing ones | |
| Slowest record after its close line starts | 6.67 line times | 8 |
| Thumbnails matched byte for byte | 948, and 4,117 dropped with reason 3 (queue full) | |
| SDRAM writes | 491.5 MB/s | 468 MB/s at least |
| Labelers' `WORST_LINE_CYCLES`, worst merger line | 1,084 and 406 clocks | 2,500 |
| Record FIFO peak | 512 of 512 (failed) | 512 |
| Run FIFO, history FIFO, link FIFO, receive FIFO peaks | 139, 106, 215 and 8 | 1,024, 512, 512 and 16 |

The failing check judges every FIFO by whether it ever fills. The record FIFO is the one FIFO that
the interface page lets fill: records stop when fewer than two entries are free, and each line-end
entry is written into the entry that the records leave free, so a burst of 2,048 closes brings it to
512 exactly. Every line-end entry arrived (the drop counts they carry add up to the 9,424 missing
records), so nothing was lost that the page does not allow. The check stays as it is and the run
stands as failed on it; whether the check should allow the record FIFO its last entry is open.
The shell printed a syntax error after the tally, because `tests/top/run.sh` was changed on disk
while the run went; the tally above had been printed before it.

## Full length with the record FIFO followed entry by entry

The specification (Record stream and latency) and the interface page (Full FIFOs and buffers) now let
the record FIFO fill in a burst, up to its 512 entries, and say what must then hold. Every entry
written leaves the FIFO unchanged and in order, every line has its line-end entry, and the drops
that the line ends carry equal `RECORDS_DROPPED` and the gaps in the blob numbers. The depth check,
which failed the earlier 5,000-line run, now skips the record FIFO. In its place the testbench keeps
a queue of every entry that the merger writes and matches each read against it, and counts the
records that the merger and the stream drop in each line. The checker compares those counts with
each line end, the register, the datagrams, the blob gaps and the model records that did not arrive
(Top-level testbench, Crossing FIFOs).

The same 5,000 lines of `full_web` were played again on commit e194033, which holds the new check
and the RTL of d028ae6, from an export of that commit so that later edits in the checkout could not
reach the run. It took 8,183 s of wall time. 19,042 checks passed and three failed, all on one lost
entry: the line-end entry of line 3,043 was written into a full record FIFO and never read.

```
cd <export of e194033>
TOP_BUILD=build/long5000/run TOP_TIMEOUT=14000 nice -n 10 bash tests/top/run.sh long

[records] 102245541586 ps: FAIL read 7027 (line 3044) passes 1 entries written before it
[records] 102245541586 ps: FAIL line end of line 3044 follows that of line 3042
[check] 9424 model records not received and 9424 reported dropped: 1396 of line 2951, 1396 of line 2981, 1402 of line 3041, 1914 of line 3042, 1402 of line 3071, 1914 of line 3072
[check] 5068 records match the model, record for record
[check] thumbnails of 64 x 64: 948 match the model byte for byte, 2 wait for rows past the run, 1 cut off by the end of the run, 4117 dropped 3
[check] slowest record left 6.67 line times after the start of its close line
[check] FIFO crossing.record_fifo: peak 512 of 512
[check] record FIFO: 10068 entries written, 10067 read, 0 still queued, 0 cleared and 0 refused by resets
[check] records dropped: 9424 by the merger with the FIFO full, 0 late by the stream
[check] FAIL record FIFO: 1 entries written and never read, 0 read that were never written
[check] FAIL record FIFO: 10068 entries written, 10067 read, 0 still queued and 0 cleared by resets
[check] FAIL 1 line ends not for the line after the one before
[check] line ends: 5000 written, 4999 read, lines 0 to 4999
[check] 9424 records dropped in 6 lines, each line's drops equal to its missing model records
19042 passed, 3 failed
```

The merger writes a record only while two entries are free, so the line end that follows takes the
last one and the FIFO holds 512. In the double burst the record stream did not read an entry before
the merger reached the next line end. In the RTL the stream reads a line end only after it has handed
over the datagram that holds the line's records, and that waits for the other datagram to leave the
wire.
The merger writes a line end whatever the level, so the line end of line 3,043 met a full FIFO and
was lost. It carried no drops, because no record of line 3,043 closed, so `RECORDS_DROPPED` and the
blob gaps still matched. A line end that carries drops would lose them in the same way, and then the
count would be short. The earlier run could not see this, because it judged the line ends only by the
sum of their drop counts. This is a design fault against the specification, and the run stands as
failed on it until the merger is changed. One fix that keeps the merger from waiting is to write no
line end into a full FIFO and carry its drop count on the next one. The FIFO is full at a line end
only when no record of that line was written, so nothing else is lost, but the specification would
then have to allow lines without a line-end entry.

The records dropped in the bursts were all dropped by the merger at the full FIFO. None was dropped
late by the stream, so the "dropped late" figures above are in fact drops at the record FIFO.

| Figure | `full_web` 0 to 4,999 at 829a4ea | `full_web` 0 to 4,999 at e194033 | Limit |
|---|---|---|---|
| Checks | 19,035 passed, 1 failed | 19,042 passed, 3 failed | |
| Failed on | record FIFO at its depth | one line-end entry lost in the full record FIFO | none lost |
| Records matched | 5,068 | 5,068 | every one sent |
| Records dropped by the merger, reported | 9,424 | 9,424, equal per line to the missing model records, the blob gaps and `RECORDS_DROPPED` | |
| Record FIFO entries written, read | not counted | 10,068, 10,067 | all |
| Line ends written, read | not counted | 5,000, 4,999 | 5,000 |
| Slowest record after its close line starts | 6.67 line times | 6.67 | 8 |
| Thumbnails matched byte for byte | 948 | 948, and 4,117 dropped with reason 3 | |
| Labelers' `WORST_LINE_CYCLES`, worst merger line | 1,084 and 406 clocks | 1,084 and 406 clocks | 2,500 |
| Record FIFO peak | 512 of 512 | 512 of 512 | 512 |
| Run, history, link and receive FIFO peaks | 139, 106, 215 and 8 | 139, 106, 215 and 8 | 1,024, 512, 512 and 16 |
| Wall time | 7,660 s | 8,183 s | |

The two burst webs of `make long` passed on e194033, where the merger's drops came in single lines
and the stream read between line ends.

```
TOP_CASE=tests/cases/webs/burst_2048_closes.json TOP_LINES=180 TOP_BUILD=build/top/long_burst_2048_closes nice -n 10 bash tests/top/run.sh long
TOP_CASE=tests/cases/webs/burst_back_to_back.json TOP_LINES=180 TOP_BUILD=build/top/long_burst_back_to_back nice -n 10 bash tests/top/run.sh long
```

| Figure | `burst_2048_closes` | `burst_back_to_back` |
|---|---|---|
| Checks | 3,843 passed, 0 failed | 4,425 passed, 0 failed |
| Record FIFO entries written and read | 1,484 | 1,740 |
| Line ends written and read | 180, lines 0 to 179 | 180, lines 0 to 179 |
| Records dropped by the merger, late | 2,792, 0 | 6,632, 0 |
| Blob gaps, drops after the last record sent | 1,396, 1,396 | 4,706, 1,926 |
| Records matched, thumbnails matched | 1,304, 93 | 1,560, 101 |
| Slowest record | 6.22 line times | 6.49 line times |
| Record FIFO peak | 511 of 512 | 511 of 512 |
| Wall time | 479 s | 445 s |

Drops that come after the last record sent leave no gap in the blob numbers, so the checker compares
the gaps with the drops ahead of the last record kept.

### The check seen to fail

`+lose_record_write=<n>` keeps the n-th write out of the record FIFO while the merger goes on as if
it had been taken. With the 300th write, a record of the first burst, the check failed as it must,
and the count of missing model records no longer matched the drops. The run is kept in the
testbench and can be repeated.

```
TOP_OPTIONS=+lose_record_write=300 TOP_CASE=tests/cases/webs/burst_2048_closes.json TOP_LINES=180 TOP_BUILD=build/top/lose_record_write nice -n 10 bash tests/top/run.sh long

[records] 2364910894 ps: write 300 (line 51, line end 0) kept out of the record FIFO
[records] 2415445586 ps: FAIL read 300 (line 51) passes 1 entries written before it
[check] FAIL 2792 model records not received, 2791 reported dropped (1396 of line 51, 1396 of line 81)
[check] FAIL record FIFO: 1 entries written and never read, 0 read that were never written
[check] FAIL record FIFO: 1485 entries written, 1484 read, 0 still queued and 0 cleared by resets
[check] FAIL model records missing and records dropped differ in lines 51 (1396 and 1395)
3839 passed, 4 failed
```

The first attempt released the forced write enable after one clock. Verilator did not bring the
merger's drive back until it changed, so two writes were lost. The testbench now forces the enable to
the merger's value on every falling edge in this mode.

## Not run or not checked

* Lines 5,000 to 11,399 of `full_web`: the darker roll at line 5,600 and, from line 7,000, the
  streaks longer than the ring with their clipped records and the streak that absorbs specks. The
  first 5,000 lines hold head 3's outage, the label reuse case, both bursts, the seams at +16 and
  -16, the brightness step and the lamp step. The model's final counters are compared only when the
  whole case is played, so they were not.
* The 900-line run was prepared before the labelers' `WORST_LINE_CYCLES` were read and the merger was
  timed, so only its first-run-to-line-end figure (398 clocks, within 2,500) judged its label lines.
* Thumbnails of records dropped late have no window to compare with and are only counted.
* The record FIFO scoreboard is not judged in the resets mode, where domain resets empty the FIFO.
  There it only reports its figures.
* Lines 5,000 to 11,399 were not played on e194033 either, and no run was made after the line-end
  fault was found.
* The netlist smoke test was not run with the SDRAM devices. The coverage run with them gave 94.3% of
  4,818 RTL lines, and the four-state run passed without them.

## Line ends at a full record FIFO

The merger now skips a line end that finds the record FIFO full and keeps its drop count for the
next line-end entry (commit e4a89a4, on the specification change of 9cb16d5). The crossing gives the
merger a second flag, `record_none_free`, for a FIFO with no free entry. The FIFO can be full at a
line end only when the previous line end filled it and the stream has read nothing since, so no
record of the skipped line was written and only its drop count has to move. The record stream never
used the line number of a line-end entry, the late rule compares each record's close line with
`LINE_NOW`, and a datagram is due at a line end only when it holds records of that line, so nothing
on the host side waited for the missing entry.

`webs/burst_line_ends_full` repeats the bursts of `full_web` lines 2,951 to 3,072 on 200 lines of
plain web: the 2,048-close bursts on lines 51 and 81 and the 512-run pairs from line 140. It gives the
same drops per line as the full web, and in the second pair the record stream reads nothing
between two line ends, so one line end meets the full FIFO. It is the third web of `make long`.

```
TOP_CASE=tests/cases/webs/burst_line_ends_full.json TOP_LINES=200 TOP_BUILD=build/top/long_burst_line_ends_full nice -n 10 taskset -c 0,1 bash tests/top/run.sh long

[check] 9424 model records not received and 9424 reported dropped: 1396 of line 51, 1396 of line 81, 1402 of line 141, 1914 of line 142, 1402 of line 171, 1914 of line 172
[check] 2864 records match the model, record for record
[check] FIFO crossing.record_fifo: peak 512 of 512
[check] record FIFO: 3063 entries written, 3063 read, 0 still queued, 0 cleared and 0 refused by resets
[check] line ends: 199 written, 199 read, lines 0 to 199, 1 skipped at a full FIFO with their drops carried on the next
[check] 9424 records dropped in 6 lines, each line's drops equal to its missing model records
7079 passed, 0 failed
```

At unit level the label testbench holds the FIFO full across two to five line ends, as if the stream
read nothing. With the merger's old rule restored in a copy (every line end written, the new flag
ignored), the three cases fail on the line ends written into the full FIFO. With the fix they pass,
and the next line-end entry counts the missing records of every skipped line. The two bad captures show that the checker refuses a carried
count of zero and a skipped line end that is not marked.

```
nice -n 10 taskset -c 0,1 bash tests/units/label/run.sh

old rule:        [tb_label_domain] FAIL line end of line 65532 written into a full record FIFO at cycle 6924
                 [tb_label_domain] 0 line ends skipped at a full FIFO, 5 written into a full one
                 102 passed, 3 failed
1c54f9a:         random_1000_65520: 32 of 32 lines ended (5 line ends skipped at a full FIFO), 414 records, 89 dropped, 503 expected
                 E 65531 6315 0 / S 65532 ... S 65536 / E 65537 9527 89
                 105 passed, 0 failed
```

The same web with `+lose_record_write=20` keeps the line end of line 19 out of the FIFO while the
merger goes on. The checks fail on that entry and on nothing else: the line end skipped at the full
FIFO later in the run is accepted, and the lost one is not.

```
TOP_OPTIONS=+lose_record_write=20 TOP_CASE=tests/cases/webs/burst_line_ends_full.json TOP_LINES=200 TOP_BUILD=build/top/lose_line_end nice -n 10 taskset -c 0,1 bash tests/top/run.sh long

[records] 1298737561 ps: write 20 (line 19, line end 1) kept out of the record FIFO
[records] 1332141586 ps: FAIL read 20 (line 20) passes 1 entries written before it
[records] 1332141586 ps: FAIL line end of line 20 follows that of line 18
[check] FAIL record FIFO: 1 entries written and never read, 0 read that were never written
[check] FAIL 1 line ends not for the line after the one before, or after lines whose line ends met a full FIFO
[check] line ends: 199 written, 198 read, lines 0 to 199, 1 skipped at a full FIFO with their drops carried on the next
7076 passed, 3 failed
```

The two burst webs of `make long` pass as before, with no line end skipped, because the stream reads
between their line ends. The `burst_line_ends_full` and `burst_2048_closes` runs were built from
e4a89a4 with an earlier form of the record checks of 1a129b9, which lacked the skip message and timed
the merger's line only at a written line end. The `burst_back_to_back` run used the checks of 1a129b9.
The host's load stood near 16 on 15 cores, and every run was pinned to two cores.

| Figure | `full_web` 0 to 4,999 at e194033 | `burst_line_ends_full` | `burst_2048_closes` | `burst_back_to_back` |
|---|---|---|---|---|
| Checks | 19,042 passed, 3 failed | 7,079 passed, 0 failed | 3,871 passed, 0 failed | 4,453 passed, 0 failed |
| Line ends written, read, skipped | 5,000, 4,999, none | 199, 199, 1 | 180, 180, 0 | 180, 180, 0 |
| Record FIFO entries written, read | 10,068, 10,067 | 3,063, 3,063 | 1,484, 1,484 | 1,740, 1,740 |
| Records dropped by the merger, late | 9,424, 0 | 9,424, 0 | 2,792, 0 | 6,632, 0 |
| Records matched, thumbnails matched | 5,068, 948 | 2,864, 99 | 1,304, 93 | 1,560, 101 |
| Slowest record (limit 8 line times) | 6.67 | 6.67 | 6.22 | 6.49 |
| Record FIFO peak | 512 of 512 | 512 of 512 | 511 of 512 | 511 of 512 |
| Worst labeler and merger line (limit 2,500) | 1,084 and 406 clocks | 1,083 and 406 | 563 and 370 | 1,083 and 406 |
| Wall time | 8,183 s | 976 s | 747 s | 892 s |

### Not run or not checked

* The 5,000-line run of `full_web` was not repeated with the fix; it takes over two hours. Known
  issue 13 stays open until it passes.
* `burst_line_ends_full` was not run on the old merger at the top level. The fault there is the
  one that the 5,000-line run shows, and the label unit cases fail on the old rule.
* The skipped line was not named by the run that passed, because the skip message came later. The
  run with the planted fault skipped one line end too but was built before the message as well.
* A line end skipped while the memory domain holds the FIFO's read side in reset carries its drops
  into the count that starts again after that reset. The resets mode does not judge the record FIFO,
  so this is not checked.
* The merger's drop count stays 16 bits wide and saturates at 65,535, now across every line since
  the last line end written.

## Full length after the line-end fix

The same 5,000 lines of `full_web` were played on commit 3090de1, which holds the line-end fix, the
SDRAM read capture at CAS latency + 1 with the corrected device model, and the start values of the
reset synchronisers, from a detached checkout of that commit. It took 5,445 s of wall time, pinned to
three cores, and every check passed.

```
TOP_BUILD=/var/cache/antipolo-fg/long5000/run TOP_TIMEOUT=14000 TOP_JOBS=3 nice -n 10 taskset -c 12-14 bash tests/top/run.sh long

[check] 9424 model records not received and 9424 reported dropped: 1396 of line 2951, 1396 of line 2981, 1402 of line 3041, 1914 of line 3042, 1402 of line 3071, 1914 of line 3072
[check] 5068 records match the model, record for record
[check] thumbnails of 64 x 64: 948 match the model byte for byte, 2 wait for rows past the run, 1 cut off by the end of the run, 4117 dropped 3
[check] slowest record left 6.67 line times after the start of its close line
[check] SDRAM writes 81,920,000 bytes, 16,384 for each of the 5000 lines, 491.5 MB/s at the line rate
[check] record FIFO: 10068 entries written, 10068 read, 0 still queued, 0 cleared and 0 refused by resets
[check] line ends: 5000 written, 5000 read, lines 1 to 4999, 1 skipped at a full FIFO with their drops carried on the next
[check] 9424 records dropped in 6 lines, each line's drops equal to its missing model records
19073 passed, 0 failed
```

| Figure | `full_web` 0 to 4,999 at e194033 | `full_web` 0 to 4,999 at 3090de1 | Limit |
|---|---|---|---|
| Checks | 19,042 passed, 3 failed | 19,073 passed, 0 failed | |
| Record FIFO entries written, read | 10,068, 10,067 | 10,068, 10,068 | all |
| Line ends | 5,000 written, 4,999 read, one lost | 5,000 written and read, one skipped at the full FIFO with its drops carried | |
| Records matched, dropped by the merger | 5,068, 9,424 | 5,068, 9,424 | |
| Thumbnails matched byte for byte | 948 | 948, with the corrected SDRAM model | |
| Slowest record | 6.67 line times | 6.67 line times | 8 |
| Labelers' `WORST_LINE_CYCLES`, worst merger line | 1,084 and 406 clocks | 1,083 and 406 clocks | 2,500 |
| SDRAM writes | 491.5 MB/s | 491.5 MB/s | 468 MB/s at least |
| Wall time | 8,183 s | 5,445 s | |

The three burst webs of `make long` passed on 2fa32a9 (the same RTL), side by side, each pinned
to two cores.

| Figure | `burst_2048_closes` | `burst_back_to_back` | `burst_line_ends_full` |
|---|---|---|---|
| Checks | 3,871 passed, 0 failed | 4,453 passed, 0 failed | 7,079 passed, 0 failed |
| Records matched, thumbnails matched | 1,304, 93 | 1,560, 101 | 2,864, 99 |
| Line ends written and read, skipped | 181, 0 | 181, 0 | 200, 1 |
| Slowest record (limit 8 line times) | 6.22 | 6.49 | 6.67 |
| Record FIFO peak | 511 of 512 | 511 of 512 | 512 of 512 |
| Wall time | 279 s | 279 s | 311 s |

Not run: lines 5,000 to 11,399 of `full_web`.
