#!/usr/bin/env python3
"""Label domain capture check"""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from fgmodel.blobs import BlobPipeline  # noqa: E402
from fgmodel.reference_cc import random_case  # noqa: E402
from fgmodel.runfile import read_case, write_case  # noqa: E402
from fgmodel.types import Record  # noqa: E402

RESERVED_FIELDS = [(21, 11), (109, 3), (126, 2), (142, 2), (170, 6), (252, 4)]


def parse_capture(path):
    """Entries of the capture, split at each reset"""
    parts = [[]]
    registers = {}
    done = None
    failures = []
    problems = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        fields = text.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "R" and len(fields) == 3:
                value = int(fields[2], 16)
                record = Record.unpack(value.to_bytes(32, "little"))
                for low, width in RESERVED_FIELDS:
                    if (value >> low) & ((1 << width) - 1):
                        problems.append(f"record with reserved bits {low + width - 1}:{low} set: {fields[2]}")
                parts[-1].append(("R", record.close_line, record.text()))
            elif kind == "E" and len(fields) == 4:
                parts[-1].append(("E", int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind in ("M", "S") and len(fields) in (2, 3):
                parts[-1].append((kind, *(int(field) for field in fields[1:])))
            elif kind == "K" and len(fields) == 3:
                parts[-1].append(("K", int(fields[1]), int(fields[2])))
            elif kind == "C" and len(fields) == 3:
                parts[-1].append(("C", int(fields[1]), int(fields[2])))
            elif kind == "G" and len(fields) == 5:
                registers[int(fields[1])] = tuple(int(field) for field in fields[2:])
            elif kind == "X":
                parts.append([])
            elif kind == "F":
                failures.append(text[2:])
            elif kind == "D" and len(fields) == 2:
                done = int(fields[1])
            else:
                raise ValueError("unknown entry")
        except ValueError as error:
            problems.append(f"{path}:{number}: unparsed ({error}): {text}")
    return parts, registers, done, failures, problems


def expected_records(folder):
    by_line = defaultdict(Counter)
    for text in (Path(folder) / "records.txt").read_text().splitlines():
        if text.strip():
            by_line[int(text.split()[0])][text] += 1
    return by_line


def expected_line_ends(folder):
    """The merger's line ends in order, each with its reset_cut mark and its records

    A case around a reset gives them in line_ends.txt, because its line numbers
    start again and its flush adds lines. Other cases follow the heads' lines.
    """
    path = Path(folder) / "line_ends.txt"
    if not path.exists():
        by_line = expected_records(folder)
        return [(heads[0].end.line, False, by_line.get(heads[0].end.line, Counter()))
                for heads in read_case(folder)]
    texts = [text for text in (Path(folder) / "records.txt").read_text().splitlines() if text.strip()]
    ends, position = [], 0
    for row in path.read_text().splitlines():
        if row.strip():
            line, mark, count = (int(field) for field in row.split())
            ends.append((line, bool(mark), Counter(texts[position:position + count])))
            position += count
    if position != len(texts):
        raise ValueError(f"{path}: {position} records counted, {len(texts)} in records.txt")
    return ends


def check_part(entries, folder, complete, drops_allowed):
    """Differences between one case's entries and the model, as text lines"""
    ends = expected_line_ends(folder)
    problems = []

    # line ends in order, records inside their own line, counted per line end. A line end skipped
    # at a full FIFO follows no record, and its drops are carried on the next line end written.
    found = defaultdict(Counter)
    dropped = {}
    marked = set()
    carried_lines = {}
    carried = []
    ended = []
    waiting = []
    for entry in entries:
        if entry[0] == "R":
            waiting.append(entry)
            continue
        if entry[0] == "M":
            if not ended or ended[-1] != entry[1]:
                problems.append(f"reset_cut mark of line {entry[1]} apart from its line end")
            marked.add(len(ended) - 1)
            continue
        if entry[0] not in ("K", "E"):
            continue
        line = entry[1]
        index = len(ended)
        name = "skipped line end" if entry[0] == "K" else "line end"
        if index >= len(ends) or ends[index][0] != line:
            expect = ends[index][0] if index < len(ends) else "none"
            problems.append(f"{name} of line {line} where line {expect} was due")
        for _, close_line, text in waiting:
            if close_line != line or entry[0] == "K":
                problems.append(f"record of close line {close_line} before the {name} of line {line}: {text}")
            found[index][text] += 1
        waiting = []
        ended.append(line)
        if entry[0] == "K":
            carried.append(index)
        else:
            dropped[index] = entry[3]
            carried_lines[index] = carried
            carried = []
            if entry[3] and not drops_allowed:
                problems.append(f"line end of line {line} reports {entry[3]} dropped records "
                                f"without backpressure")
    if complete:
        if len(ended) < len(ends):
            problems.append(f"{len(ended)} of {len(ends)} line ends written")
        for _, close_line, text in waiting:
            problems.append(f"record after the last line end: {text}")
    elif waiting:
        # records of the line that the reset cut short must be some of its own
        if len(ended) < len(ends):
            line, _, spare = ends[len(ended)]
            spare = Counter(spare)
            for _, close_line, text in waiting:
                if close_line != line or not spare[text]:
                    problems.append(f"record not expected before the reset in line {line}: {text}")
                else:
                    spare[text] -= 1

    # records per line end, every missing one counted as dropped in its line end or in the line
    # end that carries it
    def missing_at(index):
        expected = ends[index][2] if index < len(ends) else Counter()
        return expected - found.get(index, Counter())

    for index, line in enumerate(ended):
        expected = ends[index][2] if index < len(ends) else Counter()
        extra = found.get(index, Counter()) - expected
        problems += [f"unexpected: {text}" for text in sorted(extra.elements())]
        if index < len(ends) and ends[index][1] != (index in marked):
            problems.append(f"line end of line {line} {'without' if ends[index][1] else 'with'} reset_cut")
        if index not in dropped:
            continue
        missing = missing_at(index)
        missing_count = sum(missing.values())
        for earlier in carried_lines[index]:
            missing_count += sum(missing_at(earlier).values())
        if missing_count != dropped[index]:
            where = f"lines {', '.join(str(ended[earlier]) for earlier in carried_lines[index] + [index])}" \
                if carried_lines[index] else f"line {line}"
            problems.append(f"{where}: {missing_count} records missing, line end reports "
                            f"{dropped[index]} dropped")
            problems += [f"missing: {text}" for text in sorted(missing.elements())]
    if complete:
        for index in carried:
            if index < len(ends) and ends[index][2]:
                problems.append(f"line {ended[index]}: line end skipped and no later line end carries its drops")

    record_count = sum(sum(counter.values()) for counter in found.values())
    expected_count = sum(sum(ends[index][2].values()) for index in range(min(len(ended), len(ends))))
    drop_count = sum(dropped.values())
    skipped = sum(len(earlier) for earlier in carried_lines.values()) + len(carried)
    cut_short = f", {len(waiting)} more in the line cut short" if waiting and not complete else ""
    print(f"  {Path(folder).name}: {len(ended)} of {len(ends)} lines ended ({skipped} line ends skipped at "
          f"a full FIFO), {record_count} records, {drop_count} dropped, {expected_count} expected, "
          f"{len(marked)} line ends with reset_cut{cut_short}")
    return problems


def flush_times(entries):
    """Label clocks from the first flush entry read to the flush line's line end, per flush"""
    times, first = [], None
    for entry in entries:
        if entry[0] == "S" and first is None:
            first = entry[2]
        elif entry[0] == "E":
            last_end = entry
        elif entry[0] == "M" and first is not None:
            times.append((last_end[1], last_end[2] - first))
            first = None
    return times


def check_registers(registers, folder):
    pipeline = BlobPipeline()
    pipeline.run(read_case(folder))
    summary = pipeline.summary()
    problems = []
    for head in range(4):
        if head not in registers:
            problems.append(f"head {head} registers not read")
            continue
        peak, worst, overflows = registers[head]
        model_peak = summary.peak_labels[head]
        print(f"  head {head}: PEAK_LABELS {peak} (model {model_peak}), WORST_LINE_CYCLES {worst}, "
              f"SLOT_OVERFLOWS {overflows} (model {summary.slot_overflows[head]})")
        if overflows != summary.slot_overflows[head]:
            problems.append(f"head {head}: SLOT_OVERFLOWS {overflows}, model {summary.slot_overflows[head]}")
        if peak > model_peak or (model_peak > 0 and peak == 0):
            problems.append(f"head {head}: PEAK_LABELS {peak} outside 1 to {model_peak}")
        if worst == 0:
            problems.append(f"head {head}: WORST_LINE_CYCLES is 0")
    return problems


def check(options):
    parts, registers, done, failures, problems = parse_capture(options.capture)
    folders = [options.case] + ([options.after] if options.after else [])
    if len(parts) != len(folders):
        problems.append(f"{len(parts) - 1} resets in the capture, {len(folders) - 1} expected")
    else:
        for index, (entries, folder) in enumerate(zip(parts, folders)):
            problems += check_part(entries, folder, complete=index == len(folders) - 1,
                                   drops_allowed=options.drops_allowed)
        if (Path(folders[-1]) / "line_ends.txt").exists():
            print("  registers: not compared, the model's counts of a case around a reset are not kept")
        else:
            problems += check_registers(registers, folders[-1])

    # Clocks from a flush entry to the flush line's line end
    for line, clocks in flush_times(parts[-1]):
        print(f"  flush line {line}: {clocks} label clocks from the first flush entry read to its line end")
        if options.flush_budget and clocks > options.flush_budget:
            problems.append(f"flush line {line} ended {clocks} clocks after the flush entry, "
                            f"over {options.flush_budget}")
    if options.flush_budget and not flush_times(parts[-1]):
        problems.append("no flush was measured")

    # The labeler's own loop against the line budget
    register_worst = max((values[1] for values in registers.values()), default=0)
    if options.budget:
        print(f"  WORST_LINE_CYCLES at most {register_worst} over the four heads")
        if register_worst > options.budget:
            problems.append(f"WORST_LINE_CYCLES {register_worst} over the {options.budget}-clock budget")

    # Record latency of the final case, first run of a line to its line end
    cycles = [(entry[2], entry[1]) for entry in parts[-1] if entry[0] == "C"]
    if cycles:
        worst, line = max(cycles)
        print(f"  worst line {line}: {worst} label clocks from its first run to its line end")
        if options.latency and worst > options.latency:
            over = sum(1 for count, _ in cycles if count > options.latency)
            problems.append(f"{over} lines over the {options.latency}-clock latency, worst {worst} "
                            f"at line {line}")
    elif options.latency:
        problems.append("no line was measured")

    # Take the line-end spacing from the third line end on, because the labelers run up
    # to two lines ahead of the merger and the first lines only fill the pipeline.
    ends = [(entry[1], entry[2]) for entry in parts[-1] if entry[0] == "E"][2:]
    spacings = [(later[1] - earlier[1], later[0]) for earlier, later in zip(ends, ends[1:])]
    if spacings:
        spacing, line = max(spacings)
        print(f"  line ends at most {spacing} label clocks apart once the pipeline is full, at line {line}")
        if options.spacing and spacing > options.spacing:
            problems.append(f"line end of line {line} came {spacing} clocks after the one before, "
                            f"over {options.spacing}")
    elif options.spacing:
        problems.append("no line-end spacing was measured")

    problems += [f"testbench: {failure}" for failure in failures]
    if done is None:
        problems.append("the testbench did not finish")

    name = options.name or Path(options.case).name
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... {len(problems) - 40} more")
    print(f"{'PASS' if not problems else 'FAIL'} {name}")
    return 0 if not problems else 1


def make_random(options):
    for seed in range(options.seed, options.seed + options.count):
        folder = Path(options.folder) / f"random_{seed}_{options.first_line}"
        write_case(folder, random_case(seed, line_count=options.lines, first_line=options.first_line))
        print(f"  {folder.name}: {options.lines} lines from line {options.first_line}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check a label domain capture against the model")
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check", help="compare a capture with the model's records")
    checker.add_argument("capture")
    checker.add_argument("case", help="case folder with runs0.txt to runs3.txt and records.txt")
    checker.add_argument("--after", help="case fed after the reset")
    checker.add_argument("--budget", type=int, default=0, help="most label clocks for one line")
    checker.add_argument("--spacing", type=int, default=0, help="most label clocks between line ends")
    checker.add_argument("--latency", type=int, default=0,
                         help="most label clocks from a line's first run to its line end")
    checker.add_argument("--drops-allowed", action="store_true",
                         help="the record FIFO pushed back, so line ends may report dropped records")
    checker.add_argument("--flush-budget", type=int, default=0,
                         help="most label clocks from a flush entry to the flush line's line end")
    checker.add_argument("--name")

    generator = commands.add_parser("random", help="write seeded random webs as run files")
    generator.add_argument("folder")
    generator.add_argument("--seed", type=int, default=0)
    generator.add_argument("--count", type=int, default=1)
    generator.add_argument("--lines", type=int, default=32)
    generator.add_argument("--first-line", type=int, default=0)

    options = parser.parse_args()
    if options.command == "check":
        return check(options)
    return make_random(options)


if __name__ == "__main__":
    sys.exit(main())
