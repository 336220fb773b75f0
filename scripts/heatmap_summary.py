#!/usr/bin/env python3
# Router2 congestion by region, wire type and unit

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_stats  # noqa: E402

SLICE_COMB = re.compile(r"^SLICE[A-D]\.K[01]$")


def say(message):
    print(f"heatmap_summary: {message}", file=sys.stderr, flush=True)


def fail(message):
    say(f"FAILED: {message}")
    sys.exit(1)


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = [row for row in csv.reader(handle) if row]
    if not rows:
        fail(f"{path} is empty")
    return rows


def number(text, path):
    try:
        return int(text)
    except ValueError:
        fail(f"{path} holds {text!r} where a number belongs")


def wire_types(path):
    rows = read_rows(path)
    header = rows[0]
    if header[0] != "type" or not header[1].startswith("bound="):
        fail(f"{path} does not start with the bound-count header")
    bounds = [number(h.split("=", 1)[1], path) for h in header[1:] if h]
    result = {}
    for row in rows[1:]:
        counts = [number(v, path) for v in row[1:] if v != ""]
        if len(counts) != len(bounds):
            fail(f"{path} row {row[0]} has {len(counts)} counts for {len(bounds)} bounds")
        used = sum(c for b, c in zip(bounds, counts) if b >= 1)
        overused = sum(c for b, c in zip(bounds, counts) if b >= 2)
        overuse = sum((b - 1) * c for b, c in zip(bounds, counts) if b >= 2)
        result[row[0]] = (sum(counts), used, overused, overuse)
    return result


def coordinates(path, width, height):
    rows = read_rows(path)
    grid = [[number(v, path) for v in row if v != ""] for row in rows]
    columns = {len(row) for row in grid}
    if len(columns) != 1:
        fail(f"{path} has rows of different lengths")
    # The map is written one row per X column of the die
    if len(grid) < width or columns.pop() < height:
        fail(f"{path} is {len(grid)} by {len(grid[0])}, smaller than the {width} by {height} die")
    return lambda x, y: grid[x][y]


def main():
    parser = argparse.ArgumentParser(description="Summarise one iteration of router2's heat maps")
    parser.add_argument("prefix", help="the --router2-heatmap prefix")
    parser.add_argument("iteration", type=int)
    parser.add_argument("placed", help="the placed nextpnr netlist that was routed, or its placement.csv")
    parser.add_argument("--grid", type=int, default=8, help="regions per side")
    parser.add_argument("--nets", type=int, default=15, help="rows of the net table")
    args = parser.parse_args()

    def heat_file(kind):
        return f"{args.prefix}_{kind}_{args.iteration}.csv"

    # Find the EBR and multiplier rows and the fill of every logic tile, from
    # the placed netlist or from the placement.csv of scripts/pnr.sh
    say("reading placement")
    ebr_rows, mult_rows = collections.Counter(), collections.Counter()
    fill = collections.Counter()
    width = height = 0
    netlist = None
    if args.placed.endswith(".csv"):
        for row in read_rows(args.placed)[1:]:
            if len(row) != 5:
                fail(f"{args.placed} has an unreadable row {row}")
            kind, x, y = row[1], number(row[2], args.placed), number(row[3], args.placed)
            width, height = max(width, x + 1), max(height, y + 1)
            if kind == "DP16KD":
                ebr_rows[y] += 1
            elif kind == "MULT18X18D":
                mult_rows[y] += 1
            elif kind == "TRELLIS_COMB":
                fill[(x, y)] += 1
        # Rows and columns past the last placed cell still belong to the die
        width, height = max(width, 127), max(height, 96)
    else:
        netlist = netlist_stats.Netlist(args.placed)
        chains = netlist_stats.carry_chains(netlist)
        unit, _ = netlist_stats.attribute_cells(netlist, chains)
        for name in netlist.cells:
            where = netlist.location(name)
            if where is None:
                fail(f"cell {name} is not placed")
            x, y, bel = where
            width, height = max(width, x + 1), max(height, y + 1)
            kind = netlist.cells[name]["type"]
            if kind == "DP16KD":
                ebr_rows[y] += 1
            elif kind == "MULT18X18D":
                mult_rows[y] += 1
            elif SLICE_COMB.match(bel):
                fill[(x, y)] += 1
    if not ebr_rows:
        fail("no DP16KD is placed")

    say(f"reading heat maps of iteration {args.iteration}")
    types = wire_types(heat_file("congestion_by_wiretype"))
    heat = coordinates(heat_file("congestion_by_coordinate"), width, height)

    print(f"# Router2 congestion, iteration {args.iteration}\n")
    print("## Wire types\n")
    rows = []
    total_overused = sum(v[2] for v in types.values())
    total_overuse = sum(v[3] for v in types.values())
    for name, (wires, used, overused, overuse) in sorted(types.items(), key=lambda item: -item[1][3]):
        if overuse == 0:
            continue
        rows.append([name, wires, f"{100 * used / wires:.0f}%", overused, overuse,
                     f"{100 * overuse / total_overuse:.0f}%"])
    rows.append(["total", "", "", total_overused, total_overuse, "100%"])
    netlist_stats.table(["Wire type", "Wires", "In use", "Overused", "Overuse", "Share"], rows)

    # Sum the overuse into a grid of regions, top row first
    say("summing regions")
    step_x = -(-width // args.grid)
    step_y = -(-height // args.grid)
    regions = [[0] * args.grid for _ in range(args.grid)]
    total = 0
    for x in range(width):
        for y in range(height):
            regions[y // step_y][x // step_x] += heat(x, y)
            total += heat(x, y)
    if total == 0:
        fail("the coordinate map holds no overuse")
    print("## Overuse by region\n")
    print(f"Share of the overuse in each of {args.grid} x {args.grid} regions of {step_x} x {step_y} tiles, "
          f"row 0 at the top (Y 0). Total {total:,}.\n")
    header = ["Y \\ X"] + [f"{i * step_x}" for i in range(args.grid)]
    rows = []
    for j in range(args.grid):
        rows.append([f"{j * step_y}"] + [f"{100 * regions[j][i] / total:.1f}" for i in range(args.grid)])
    netlist_stats.table(header, rows)

    # Compare the rows beside block RAM and multipliers with the rest
    say("comparing rows")
    row_heat = [sum(heat(x, y) for x in range(width)) for y in range(height)]
    row_tiles = [sum(1 for x in range(width) if fill[(x, y)]) for y in range(height)]
    ebr_near = {y + d for y in ebr_rows for d in (-1, 1)} - set(ebr_rows)
    mult_near = {y + d for y in mult_rows for d in (-1, 1)} - set(mult_rows) - set(ebr_rows)
    classes = [("EBR rows", set(ebr_rows)), ("rows beside an EBR row", ebr_near),
               ("multiplier rows", set(mult_rows) - set(ebr_rows)), ("rows beside a multiplier row", mult_near),
               ("other rows", set(range(height)) - set(ebr_rows) - ebr_near - set(mult_rows) - mult_near)]
    print("## Rows beside block RAM and multipliers\n")
    print(f"DP16KD rows (Y): {', '.join(str(y) for y in sorted(ebr_rows))}. "
          f"MULT18X18D rows (Y): {', '.join(str(y) for y in sorted(mult_rows))}.\n")
    rows = []
    for name, members in classes:
        members = [y for y in members if 0 <= y < height]
        overuse = sum(row_heat[y] for y in members)
        tiles = sum(row_tiles[y] for y in members)
        rows.append([name, len(members), overuse, f"{overuse / len(members):.0f}" if members else "",
                     f"{overuse / tiles:.2f}" if tiles else ""])
    netlist_stats.table(["Rows", "Count", "Overuse", "Per row", "Per used logic tile"], rows)

    # Relate the overuse at a tile to the number of its LUT sites in use
    print("## Overuse against tile fill\n")
    by_fill = collections.defaultdict(lambda: [0, 0])
    for x in range(width):
        for y in range(height):
            if y in ebr_rows or y in mult_rows:
                continue
            entry = by_fill[fill[(x, y)]]
            entry[0] += 1
            entry[1] += heat(x, y)
    rows = [[f"{used} of 8", tiles, overuse, f"{overuse / tiles:.2f}"]
            for used, (tiles, overuse) in sorted(by_fill.items())]
    netlist_stats.table(["COMB sites in use", "Tiles", "Overuse", "Per tile"], rows)

    # Attribute the overuse of each net to its driver's unit
    if netlist is None:
        print("The placement file names no nets, so the overuse is not attributed to units.")
        say("done")
        return
    say("attributing nets")
    net_rows = read_rows(heat_file("congestion_by_net"))
    by_unit = collections.Counter()
    listed = []
    for row in net_rows:
        if len(row) < 2:
            fail(f"unreadable net row {row}")
        value = number(row[1], "congestion_by_net")
        bit = netlist.named_bit.get(row[0])
        driver = netlist.driver.get(bit) if bit is not None else None
        owner = "constant" if row[0].startswith("$PACKER_") else (unit[driver[0]] if driver else "unknown")
        by_unit[owner] += value
        listed.append((value, row[0], owner))
    listed.sort(key=lambda item: -item[0])
    summed = sum(by_unit.values())
    print("## Congestion by net\n")
    netlist_stats.table(["Net", "Congestion", "Driver unit"], [[n, v, u] for v, n, u in listed[:args.nets]])
    netlist_stats.table(["Driver unit", "Congestion", "Share"],
          [[u, v, f"{100 * v / summed:.1f}%"] for u, v in by_unit.most_common(args.nets)])
    say("done")


if __name__ == "__main__":
    main()
