#!/usr/bin/env python3
"""Pixel domain capture check"""

import argparse
import json
import shutil
import sys
from pathlib import Path

HEADS = 4
SEAMS = 3
HEAD_STATUS_BASE = 0x30
SHOWN = 5


def read_lines(path):
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def group_runs(rows):
    """Entries of one run FIFO split into lines, each ending with its L entry"""
    groups, current = [], []
    for row in rows:
        current.append(row)
        if row[0] == "L":
            groups.append(current)
            current = []
    return groups, current


def replay(items, restart, key):
    """Expected sequence when the domain was reset in the line given"""
    if restart is None:
        return list(items)
    return [item for item in items if key(item) < restart] + list(items)


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def section(self, title, differences, checked):
        if differences:
            self.failures += 1
            print(f"  {title}: {len(differences)} difference(s) in {checked}")
            for text in differences[:SHOWN]:
                print(f"    {text}")
        else:
            print(f"  {title}: {checked} match")


def check_entries(head, rows, differences):
    """Check the flush, line-number and label reset rows, and return the run rows that a labeler keeps

    The first row must be a flush entry with R = 0, and every later one must
    carry the line after the last line end before it and the count of lines
    since the numbering began. The run FIFO drops what it holds at a label
    reset, so the runs of an unended line before an X row are left out, no
    entry may come between X and Y, and the first entry after Y must be a
    line-number entry for the line after the one in which Y falls.
    """
    kept, gaps = [], []
    last_end, first, held, label_reset, released = -1, 0, [], None, None
    numbering = -1
    if not rows or rows[0][0] != "F" or rows[0][1:3] != ["0", "0"]:
        differences.append(f"head {head}: the first entry is not a flush entry with R 0, count 0")
    for index, row in enumerate(rows):
        kind = row[0]
        if label_reset is not None and released is None and kind != "Y":
            differences.append(f"head {head}: entry '{' '.join(row)}' written in a label reset")
        if kind == "F":
            if index and (int(row[1]) != last_end + 1 or int(row[2]) != last_end + 1 - first + 1):
                differences.append(f"head {head}: flush entry '{' '.join(row)}' after line {last_end}, "
                                   f"numbering from {first}")
            kept.extend(held)
            held, last_end, first = [], -1, 0
            numbering += 1
        elif kind == "X":
            label_reset, released, held = int(row[1]), None, []
        elif kind == "Y":
            released = int(row[1])
        elif kind == "N":
            if released is None or int(row[1]) != released + 1:
                differences.append(f"head {head}: line-number entry {row[1]} after the label reset "
                                   f"released in line {released}")
            gaps.append((numbering, last_end, int(row[1])))
            label_reset, released, first = None, None, int(row[1])
        else:
            if released is not None:
                differences.append(f"head {head}: entry '{' '.join(row)}' ahead of the line-number entry")
                released = None
            held.append(row)
            if kind == "L":
                kept.extend(held)
                held, last_end = [], int(row[1])
    return kept + held, gaps


def compare_runs(capture, model, lines, restart, report):
    for head in range(HEADS):
        differences = []
        expected, _ = group_runs(read_lines(model / f"runs{head}.txt"))
        kept, gaps = check_entries(head, read_lines(capture / f"runs{head}.txt"), differences)
        got, tail = group_runs(kept)
        # leave out the lines that a label reset dropped, in the numbering where it fell
        passes = [expected] if restart is None else [
            [group for group in expected if int(group[-1][1]) < restart], expected]
        for numbering, last, resumed in gaps:
            if numbering < len(passes):
                passes[numbering] = [group for group in passes[numbering]
                                     if not last < int(group[-1][1]) < resumed]
        expected = [group for groups in passes for group in groups]
        if tail:
            differences.append(f"head {head}: {len(tail)} entries after the last line end")

        # drop the flush line that follows the web
        if got and int(got[-1][-1][1]) == lines:
            got = got[:-1]
        else:
            differences.append(f"head {head}: no line end for the flush line {lines}")

        for index in range(max(len(expected), len(got))):
            if index >= len(got):
                differences.append(f"head {head} line {expected[index][-1][1]}: missing, "
                                   f"{len(got)} lines captured of {len(expected)}")
                break
            if index >= len(expected):
                differences.append(f"head {head} line {got[index][-1][1]}: not expected")
                break
            want, have = expected[index], got[index]
            line = want[-1][1]
            if want[-1][1] != have[-1][1]:
                differences.append(f"head {head} line {line}: captured line {have[-1][1]} in its place")
                continue
            if len(want) != len(have):
                differences.append(f"head {head} line {line}: {len(want) - 1} runs expected, "
                                   f"{len(have) - 1} captured")
            for entry, (a, b) in enumerate(zip(want, have)):
                if a != b:
                    differences.append(f"head {head} line {line} entry {entry}: expected "
                                       f"'{' '.join(a)}', got '{' '.join(b)}'")
                    break
        count = sum(len(group) for group in expected)
        dropped = sum(resumed - last - 1 for _, last, resumed in gaps)
        report.section(f"runs of head {head}", differences,
                       f"{len(expected)} lines, {count} entries, {dropped} dropped in label resets")


def compare_seams(capture, model, lines, restart, report):
    expected = read_lines(model / "seams.txt")
    got = read_lines(capture / "seams.txt")
    if restart is not None:
        expected = [row for row in expected if int(row[0]) <= restart] + expected
    flush = got[-1] if got and int(got[-1][0]) == lines else None
    if flush:
        got = got[:-1]
    differences = [] if flush else [f"no seam state for the flush line {lines}"]
    for index in range(max(len(expected), len(got))):
        if index >= len(got) or index >= len(expected):
            differences.append(f"{len(expected)} lines expected, {len(got)} captured")
            break
        if expected[index] != got[index]:
            differences.append(f"line {expected[index][0]}: expected offsets and gains "
                               f"'{' '.join(expected[index][1:])}', got '{' '.join(got[index][1:])}'")
    report.section("seam state per line", differences, f"{len(expected)} lines")
    return flush


def check_slew(capture, report):
    """Applied offsets of consecutive started lines, a pixel domain reset included"""
    rows = read_lines(capture / "seams.txt")
    differences = []
    for before, after in zip(rows, rows[1:]):
        for seam in range(SEAMS):
            step = int(after[1 + seam]) - int(before[1 + seam])
            if abs(step) > 1:
                differences.append(f"seam {seam} moved {step:+d} columns from line {before[0]} "
                                   f"to line {after[0]}")
    report.section("seam slew", differences, f"{max(len(rows) - 1, 0)} line changes")


def compare_windows(capture, model, restart, report):
    expected = [[] for _ in range(SEAMS)]
    for row in read_lines(model / "correlator.txt"):
        seam, last, accepted, held, shift = (int(value) for value in row[:5])
        expected[seam].append((last, accepted, shift))
    got = [[] for _ in range(SEAMS)]
    for row in read_lines(capture / "windows.txt"):
        seam, line, accepted, shift = (int(value) for value in row)
        got[seam].append((line, accepted, shift))

    differences = []
    total = 0
    for seam in range(SEAMS):
        want = replay(expected[seam], restart, lambda window: window[0])
        total += len(want)
        if len(want) != len(got[seam]):
            differences.append(f"seam {seam}: {len(want)} windows expected, {len(got[seam])} captured")
        for (last, accepted, shift), (line, have_accepted, have_shift) in zip(want, got[seam]):
            if (accepted, shift) != (have_accepted, have_shift):
                differences.append(f"seam {seam} window ending on line {last}: expected accepted "
                                   f"{accepted} peak {shift}, got accepted {have_accepted} peak "
                                   f"{have_shift} (reported in line {line})")
                break
    report.section("correlator windows", differences, f"{total} windows")


def compare_registers(capture, model, lines, flush, report):
    summary = json.loads((model / "summary.json").read_text())
    values = {}
    for name, index, value in read_lines(capture / "registers.txt"):
        values[(name, int(index))] = int(value)

    expected = {}
    for head in range(HEADS):
        expected[("MISSED_LINES", head)] = summary["missed_lines"][head]
        expected[("OVERFLOW_LINES", head)] = summary["overflow_lines"][head]
        expected[("HEAD_STATUS", head)] = HEAD_STATUS_BASE + head
        if flush:
            expected[("SEAM_GAIN", head)] = int(flush[4 + head])
    for seam in range(SEAMS):
        expected[("WINDOWS_ACCEPTED", seam)] = summary["windows_accepted"][seam]
        expected[("WINDOWS_HELD", seam)] = summary["windows_held"][seam]
        if flush:
            expected[("OFFSET_APPLIED", seam)] = int(flush[1 + seam])
    expected[("TRIGGERS_SENT", 0)] = lines + 1

    differences = []
    for key, value in expected.items():
        if key not in values:
            differences.append(f"{key[0]} {key[1]}: not read")
        elif values[key] != value:
            differences.append(f"{key[0]} {key[1]}: expected {value}, read {values[key]}")
    report.section("status registers", differences, f"{len(expected)} values")


def check(args):
    capture, model = Path(args.capture), Path(args.model)
    report = Report(args.name)
    print(f"{args.name}: {capture} against {model}")
    lines = len(read_lines(model / "present.txt"))

    status = capture / "status.txt"
    if not status.exists() or "done" not in status.read_text():
        print("  testbench: did not finish")
        print(f"FAIL {args.name}")
        return 1
    testbench_errors = int(read_lines(status)[0][1])
    report.section("testbench checks", [f"{testbench_errors} errors, see the log"] if testbench_errors else [],
                   "the run")

    try:
        compare_runs(capture, model, lines, args.restart, report)
        flush = compare_seams(capture, model, lines, args.restart, report)
        check_slew(capture, report)
        compare_windows(capture, model, args.restart, report)
        compare_registers(capture, model, lines, flush, report)
    except (OSError, ValueError, IndexError) as problem:
        print(f"  capture unreadable: {problem}")
        report.failures += 1

    print(f"{'PASS' if report.failures == 0 else 'FAIL'} {args.name}")
    return 0 if report.failures == 0 else 1


def fake(args):
    """Write the capture that a correct pixel domain gives, for the checker's own test"""
    model, out = Path(args.model), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = len(read_lines(model / "present.txt"))
    summary = json.loads((model / "summary.json").read_text())
    seams = read_lines(model / "seams.txt")
    last = seams[-1]

    for head in range(HEADS):
        text = (model / f"runs{head}.txt").read_text()
        with open(out / f"runs{head}.txt", "w") as handle:
            handle.write(f"F 0 0 0 0\n" + text + f"L {lines} 0 0 0 0\n")
    shutil.copy(model / "seams.txt", out / "seams.txt")
    with open(out / "seams.txt", "a") as handle:
        handle.write(f"{lines} {' '.join(last[1:])}\n")
    with open(out / "windows.txt", "w") as handle:
        for row in read_lines(model / "correlator.txt"):
            handle.write(f"{row[0]} {int(row[1]) + 1} {row[2]} {row[4]}\n")
    with open(out / "registers.txt", "w") as handle:
        for head in range(HEADS):
            handle.write(f"MISSED_LINES {head} {summary['missed_lines'][head]}\n")
            handle.write(f"OVERFLOW_LINES {head} {summary['overflow_lines'][head]}\n")
            handle.write(f"SEAM_GAIN {head} {last[4 + head]}\n")
            handle.write(f"HEAD_STATUS {head} {HEAD_STATUS_BASE + head}\n")
        for seam in range(SEAMS):
            handle.write(f"OFFSET_APPLIED {seam} {last[1 + seam]}\n")
            handle.write(f"WINDOWS_ACCEPTED {seam} {summary['windows_accepted'][seam]}\n")
            handle.write(f"WINDOWS_HELD {seam} {summary['windows_held'][seam]}\n")
        handle.write(f"TRIGGERS_SENT 0 {lines + 1}\n")
    (out / "status.txt").write_text("errors 0\ndone\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check", help="compare a capture with the model's files")
    checker.add_argument("capture")
    checker.add_argument("model")
    checker.add_argument("--name", default="case")
    checker.add_argument("--restart", type=int, help="line in which the pixel domain was reset")
    faker = commands.add_parser("fake", help="write a correct capture from the model's files")
    faker.add_argument("model")
    faker.add_argument("out")
    args = parser.parse_args()
    return check(args) if args.command == "check" else fake(args)


if __name__ == "__main__":
    sys.exit(main())
