#!/usr/bin/env python3
"""Check the placed units against the floorplan's rules"""

import collections
import csv
import re
import sys

# Column between the halves, the middle third, the middle band and the rows next to the SDRAM pins
CENTRE = 63
MIDDLE = (42, 84)
BAND = (48, 78)
CONTROLLER_ROWS = 31

# Share of a side unit's cells that must lie on its own half
SIDE_SHARE = 0.9

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def side_units():
    units = []
    for head in range(4):
        side = "left" if head < 2 else "right"
        units += [
            (f"link receiver {head}", re.compile(rf"^g_head\[{head}\]\."), side),
            (f"pixel head {head}", re.compile(rf"^pixel\.g_head\[{head}\]\."), side),
            (f"run FIFO {head}", re.compile(rf"^crossing\.g_run\[{head}\]\."), side),
            (f"labeler {head}", re.compile(rf"^label\.head\[{head}\]\."), side),
        ]
    units += [
        ("seam 0-1 correlator", re.compile(r"^seam_correlators\.g_seam\[0\]\."), "left"),
        ("seam 2-3 correlator", re.compile(r"^seam_correlators\.g_seam\[2\]\."), "right"),
    ]
    return units


# Units that the floorplan holds in the middle band
BAND_UNITS = [
    ("merger", re.compile(r"^label\.(merger|merger_leaf|lists_leaf)\.")),
    ("seam 1-2 correlator", re.compile(r"^seam_correlators\.g_seam\[1\]\.")),
    ("record FIFO", re.compile(r"^crossing\.record_fifo\.")),
    ("SDRAM controller", re.compile(r"^memory\.(controller|controller_leaf)\.")),
]


def main(csv_path):
    sides = side_units()
    cells = collections.defaultdict(list)
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            if row["type"] not in LOGIC:
                continue
            place = (int(row["x"]), int(row["y"]))
            for unit, pattern, _ in sides:
                if pattern.search(row["cell"]):
                    cells[unit].append(place)
            for unit, pattern in BAND_UNITS:
                if pattern.search(row["cell"]):
                    cells[unit].append(place)

    failed = 0

    # Judge every unit of each side on its own
    for unit, _, side in sides:
        placed = cells[unit]
        if not placed:
            print(f"floorplan check: no placed cell of {unit}")
            failed += 1
            continue
        own = sum(1 for x, _ in placed if (x < CENTRE if side == "left" else x > CENTRE))
        share = own / len(placed)
        centroid = sum(x for x, _ in placed) / len(placed)
        good = share >= SIDE_SHARE
        print(f"floorplan check: {unit} {share:.0%} of {len(placed)} cells on the {side} half, "
              f"centroid at column {centroid:.1f}{'' if good else ', FAILED'}")
        failed += 0 if good else 1

    # Judge the band's units: every cell in the band, the merger and controller in the middle third
    for unit, _ in BAND_UNITS:
        placed = cells[unit]
        if not placed:
            print(f"floorplan check: no placed cell of the {unit}")
            failed += 1
            continue
        outside = sum(1 for x, _ in placed if not BAND[0] <= x <= BAND[1])
        x = sum(x for x, _ in placed) / len(placed)
        y = sum(y for _, y in placed) / len(placed)
        good = outside == 0 and MIDDLE[0] <= x <= MIDDLE[1]
        if unit == "SDRAM controller":
            good = good and y <= CONTROLLER_ROWS
        print(f"floorplan check: {unit} centroid at column {x:.1f}, row {y:.1f}, {len(placed)} cells, "
              f"{outside} outside columns {BAND[0]} to {BAND[1]}{'' if good else ', FAILED'}")
        failed += 0 if good else 1

    print(f"floorplan check: {'passed' if failed == 0 else f'FAILED on {failed} units'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: floorplan_check.py PLACEMENT_CSV")
    sys.exit(main(sys.argv[1]))
