#!/usr/bin/env python3
"""Placement map by unit"""

import collections
import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile

TILE = 6
COLUMNS = 127
ROWS = 96
SIZE_LIMIT = 100 * 1024

# Unit of a cell, from the first match on its name
UNITS = [
    ("link receivers", re.compile(r"^g_head\["), "#8c564b"),
    ("labeler 0", re.compile(r"^label\.head\[0\]"), "#1f77b4"),
    ("labeler 1", re.compile(r"^label\.head\[1\]"), "#aec7e8"),
    ("labeler 2", re.compile(r"^label\.head\[2\]"), "#2ca02c"),
    ("labeler 3", re.compile(r"^label\.head\[3\]"), "#98df8a"),
    ("merger", re.compile(r"^label\."), "#d62728"),
    ("pixel heads 0 and 1", re.compile(r"^pixel\.g_head\[[01]\]"), "#ff7f0e"),
    ("pixel heads 2 and 3", re.compile(r"^pixel\.g_head\[[23]\]"), "#ffbb78"),
    ("correlators", re.compile(r"^seam_correlators\."), "#9467bd"),
    ("pixel, other", re.compile(r"^pixel\."), "#c5b0d5"),
    ("memory", re.compile(r"^memory\."), "#e377c2"),
    ("host", re.compile(r"^host\."), "#17becf"),
    ("crossings", re.compile(r"^crossing\."), "#bcbd22"),
]
OTHER = ("other or renamed", "#c7c7c7")


def unit_of(name):
    for label, pattern, colour in UNITS:
        if pattern.search(name):
            return label, colour
    return OTHER


def main(csv_path, png_path):
    if shutil.which("rsvg-convert") is None:
        print("map: rsvg-convert is missing (apt-get install librsvg2-bin)")
        return 1
    if not os.path.exists(csv_path):
        print(f"map: {csv_path} is missing")
        return 1

    # Count the cells of each unit in each tile
    tiles = collections.defaultdict(collections.Counter)
    colours = {label: colour for label, _, colour in UNITS}
    colours[OTHER[0]] = OTHER[1]
    totals = collections.Counter()
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            if row["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
                continue
            label, _ = unit_of(row["cell"])
            tiles[(int(row["x"]), int(row["y"]))][label] += 1
            totals[label] += 1
    if not tiles:
        print(f"map: no placed logic cell in {csv_path}")
        return 1

    # Draw each tile in the colour of its largest unit, with a legend
    width = COLUMNS * TILE
    legend = 16 * (len(colours) // 3 + 1)
    height = ROWS * TILE + legend + 8
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
             f'<rect x="0" y="0" width="{width}" height="{height}" fill="white"/>',
             f'<rect x="0" y="0" width="{width}" height="{ROWS * TILE}" fill="none" stroke="black"/>']
    for (x, y), counts in tiles.items():
        label = counts.most_common(1)[0][0]
        parts.append(f'<rect x="{x * TILE}" y="{y * TILE}" width="{TILE - 1}" height="{TILE - 1}" '
                     f'fill="{colours[label]}"/>')
    for index, (label, colour) in enumerate(colours.items()):
        x = 8 + (index % 3) * (width // 3)
        y = ROWS * TILE + 8 + (index // 3) * 16
        parts.append(f'<rect x="{x}" y="{y}" width="10" height="10" fill="{colour}"/>')
        parts.append(f'<text x="{x + 14}" y="{y + 9}" font-size="11" font-family="sans-serif">'
                     f'{label} ({totals[label]})</text>')
    parts.append("</svg>")

    with tempfile.TemporaryDirectory() as folder:
        svg_path = os.path.join(folder, "map.svg")
        with open(svg_path, "w") as handle:
            handle.write("\n".join(parts))
        status = subprocess.run(["rsvg-convert", "-o", png_path, svg_path]).returncode
    if status != 0 or not os.path.exists(png_path):
        print("map: rsvg-convert failed")
        return 1
    size = os.path.getsize(png_path)
    print(f"map: {png_path}, {len(tiles)} tiles, {size // 1024} KiB")
    if size > SIZE_LIMIT:
        print(f"map: larger than {SIZE_LIMIT // 1024} KiB")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: placement_map.py PLACEMENT_CSV PNG")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
