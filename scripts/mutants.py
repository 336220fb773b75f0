#!/usr/bin/env python3
"""Planted faults: draw, apply and check"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

FIELDS = ["id", "file", "anchor", "operator", "check", "status"]

# Fixed list of fault operators
OPERATORS = {
    "compare_strict": [(r"<=", "<"), (r">=", ">"), (r"(?<![<>=!])<(?![<=])", "<="), (r"(?<![<>=!-])>(?![>=])", ">=")],
    "plus_minus": [(r"(?<![+])\+(?![+:])", "-"), (r"(?<![-])-(?![-:>])", "+")],
    "constant_step": [(r"(?<![\w'])(\d+)(?![\w'])", None)],
    "invert_condition": [(r"if \(", "if (!(")],
    "logic_swap": [(r"&&", "||"), (r"\|\|", "&&")],
    "io_standard": [(r"IO_TYPE=LVDS25", "IO_TYPE=LVCMOS25"), (r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")],
    "pin_site": [(r'SITE "([A-Z]+)(\d+)"', None)],
}


DECLARATION = re.compile(r"^\s*(logic|input|output|inout|wire|reg|localparam|parameter|typedef|module)\b")


def inside_parentheses(line, position):
    return line[:position].count("(") > line[:position].count(")")


def apply(line, operator):
    """Return the line with the operator's fault, or None if it does not apply"""
    if DECLARATION.match(line) and operator in ("constant_step", "compare_strict", "plus_minus"):
        return None
    for pattern, replacement in OPERATORS[operator]:
        match = None
        for candidate in re.finditer(pattern, line):
            # a comparison inside parentheses, never the assignment arrow
            if operator == "compare_strict" and not inside_parentheses(line, candidate.start()):
                continue
            # a value, never a bit select or a width
            if operator == "constant_step" and line[:candidate.start()].count("[") > line[:candidate.start()].count("]"):
                continue
            match = candidate
            break
        if not match:
            continue
        if operator == "constant_step":
            value = int(match.group(1))
            return line[:match.start(1)] + str(value + 1) + line[match.end(1):]
        if operator == "pin_site":
            return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]
        if operator == "invert_condition":
            close = line.rfind(")")
            if close < match.end():
                continue
            return line[:match.start()] + "if (!(" + line[match.end():close] + "))" + line[close + 1:]
        return line[:match.start()] + replacement + line[match.end():]
    return None


def read_table(path):
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader(handle)]
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"mutants: bad row in {path}: {row}")
    return rows


def tracked_files():
    result = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    return [path for path in result.stdout.splitlines() if path]


def make_copy(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in tracked_files():
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isfile(path):
            shutil.copy2(path, target)


def plant(copy, row):
    path = os.path.join(copy, row["file"])
    with open(path) as handle:
        lines = handle.readlines()
    hits = [index for index, line in enumerate(lines) if row["anchor"] in line]
    if len(hits) != 1:
        sys.exit(f"mutants: {row['id']}: anchor found {len(hits)} times in {row['file']}")
    index = hits[0]
    faulty = apply(lines[index], row["operator"])
    if faulty is None or faulty == lines[index]:
        sys.exit(f"mutants: {row['id']}: operator {row['operator']} does not apply to its line")
    lines[index] = faulty
    with open(path, "w") as handle:
        handle.writelines(lines)
    return lines[index].strip()


def run(table, build, only):
    rows = read_table(table)
    if len(rows) < 3:
        sys.exit("mutants: fewer than three planted faults in the table")
    caught = 0
    missed = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["status"] == "equivalent":
            with open(row["file"]) as handle:
                hits = sum(row["anchor"] in line for line in handle)
            if hits != 1:
                sys.exit(f"mutants: {row['id']}: anchor found {hits} times in {row['file']}")
            print(f"mutants: {row['id']} is listed as equivalent and not run")
            continue
        if row["status"] != "active":
            sys.exit(f"mutants: {row['id']}: unknown status {row['status']}")
        copy = os.path.join(build, row["id"])
        make_copy(copy)
        faulty = plant(copy, row)
        print(f"mutants: {row['id']} {row['operator']} in {row['file']}: {faulty}", flush=True)
        result = subprocess.run(row["check"], shell=True, cwd=copy, capture_output=True, text=True)
        if result.returncode != 0:
            caught += 1
            print(f"mutants: {row['id']} caught by '{row['check']}'")
        else:
            missed.append(row["id"])
            print(f"mutants: {row['id']} NOT caught by '{row['check']}'")
            print(result.stdout[-2000:])
    print(f"{caught} passed, {len(missed)} failed")
    return 1 if missed else 0


def draw(table, files, operators, check, seed, count):
    """Add rows for randomly drawn lines; earlier rows are never changed"""
    rows = read_table(table) if os.path.exists(table) else []
    generator = random.Random(seed)
    candidates = []
    for path in files:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                    continue
                for operator in operators:
                    if apply(line, operator) not in (None, line):
                        candidates.append((path, stripped, operator))
    generator.shuffle(candidates)
    added = 0
    for path, stripped, operator in candidates:
        if added == count:
            break
        with open(path) as handle:
            if sum(stripped in line for line in handle) != 1:
                continue
        rows.append({"id": f"M{len(rows) + 1:02d}", "file": path, "anchor": stripped,
                     "operator": operator, "check": check, "status": "active"})
        added += 1
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutants: drew {added} rows into {table}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--build", default="build/mutants")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--draw", nargs="*", help="files to draw lines from")
    parser.add_argument("--operators", nargs="*", default=["compare_strict", "plus_minus", "constant_step"])
    parser.add_argument("--check", help="command that must fail on each drawn fault")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.draw:
        if not arguments.check:
            sys.exit("mutants: --draw needs --check")
        for operator in arguments.operators:
            if operator not in OPERATORS:
                sys.exit(f"mutants: unknown operator {operator}")
        draw(arguments.table, arguments.draw, arguments.operators, arguments.check, arguments.seed, arguments.count)
        return 0
    return run(arguments.table, arguments.build, arguments.only)


if __name__ == "__main__":
    sys.exit(main())
