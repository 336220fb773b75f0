#!/usr/bin/env python3
"""Floorplan check on made-up placements"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "floorplan_check.py")

# Unit name prefixes and where a good placement puts them
SIDE = {"g_head[{h}].lane": None, "pixel.g_head[{h}].flat": None, "crossing.g_run[{h}].fifo": None,
        "label.head[{h}].labeler": None}
BAND = {"label.merger.node": (60, 20), "seam_correlators.g_seam[1].correlator.ring": (62, 40),
        "crossing.record_fifo.memory": (66, 30), "memory.controller.state": (70, 6)}


def good_rows():
    rows = []
    for head in range(4):
        x = 20 if head < 2 else 106
        for prefix in SIDE:
            rows += [(prefix.format(h=head) + f".cell{k}", x + k % 5, 40) for k in range(20)]
    rows += [(f"seam_correlators.g_seam[0].correlator.cell{k}", 30, 50) for k in range(20)]
    rows += [(f"seam_correlators.g_seam[2].correlator.cell{k}", 96, 50) for k in range(20)]
    for prefix, (x, y) in BAND.items():
        rows += [(prefix + f".cell{k}", x, y) for k in range(20)]
    return rows


def run(rows):
    folder = tempfile.mkdtemp()
    path = os.path.join(folder, "placement.csv")
    with open(path, "w") as handle:
        handle.write("cell,type,x,y,z\n")
        for cell, x, y in rows:
            handle.write(f"{cell},TRELLIS_COMB,{x},{y},0\n")
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    return result.returncode, result.stdout


def moved(rows, prefix, x=None, y=None, count=None):
    out, done = [], 0
    for cell, cx, cy in rows:
        if cell.startswith(prefix) and (count is None or done < count):
            done += 1
            out.append((cell, cx if x is None else x, cy if y is None else y))
        else:
            out.append((cell, cx, cy))
    return out


def main():
    cases = [
        ("placement that keeps every rule", good_rows(), 0, None),
        ("labeler 2 on the left half", moved(good_rows(), "label.head[2]", x=20), 1, "labeler 2"),
        ("run FIFO 3 on the left half", moved(good_rows(), "crossing.g_run[3]", x=10), 1, "run FIFO 3"),
        ("seam 0-1 correlator on the right half", moved(good_rows(), "seam_correlators.g_seam[0]", x=100), 1,
         "seam 0-1 correlator"),
        ("one merger cell outside the band", moved(good_rows(), "label.merger", x=90, count=1), 1, "merger"),
        ("SDRAM controller at the bottom of the band", moved(good_rows(), "memory.controller", y=90), 1,
         "SDRAM controller"),
    ]
    failures = 0
    for name, rows, expected, unit in cases:
        status, text = run(rows)
        named = unit is None or any(unit in line and "FAILED" in line for line in text.splitlines())
        ok = status == expected and named
        print(f"floorplan check: {name}: {'pass' if ok else 'FAIL'} (exit {status})")
        failures += not ok
    print(f"floorplan check: {len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
