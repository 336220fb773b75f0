#!/usr/bin/env python3
"""Check the placed units against the floorplan's rules"""

import collections
import csv
import re
import sys

# The middle third of the die's 127 columns, and the column between the halves
MIDDLE = (42, 84)
CENTRE = 63

# Unit, name pattern, rule on its centroid
RULES = [
    ("heads 0 and 1", re.compile(r"^(g_head\[[01]\]|pixel\.g_head\[[01]\]|label\.head\[[01]\])\."), "left"),
    ("heads 2 and 3", re.compile(r"^(g_head\[[23]\]|pixel\.g_head\[[23]\]|label\.head\[[23]\])\."), "right"),
    ("merger", re.compile(r"^label\.merger\."), "middle"),
    ("SDRAM controller", re.compile(r"^memory\.controller\."), "middle"),
]
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def main(csv_path):
    sums = collections.defaultdict(lambda: [0, 0, 0])
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            if row["type"] not in LOGIC:
                continue
            for unit, pattern, _ in RULES:
                if pattern.search(row["cell"]):
                    total = sums[unit]
                    total[0] += int(row["x"])
                    total[1] += int(row["y"])
                    total[2] += 1
                    break

    # Judge each unit's centroid
    failed = 0
    for unit, _, rule in RULES:
        x_sum, y_sum, count = sums[unit]
        if count == 0:
            print(f"floorplan check: no placed cell of the {unit}")
            failed += 1
            continue
        x, y = x_sum / count, y_sum / count
        if rule == "left":
            good = x < CENTRE
        elif rule == "right":
            good = x > CENTRE
        else:
            good = MIDDLE[0] <= x <= MIDDLE[1]
        print(f"floorplan check: {unit} centroid at column {x:.1f}, row {y:.1f}, "
              f"{count} cells, {'in' if good else 'NOT in'} the {rule} "
              f"{'third' if rule == 'middle' else 'half'}")
        failed += 0 if good else 1
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: floorplan_check.py PLACEMENT_CSV")
    sys.exit(main(sys.argv[1]))
