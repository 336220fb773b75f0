#!/usr/bin/env python3
# Netlist statistics by unit

import argparse
import collections
import json
import math
import re
import sys

DEVICE_COMB = 83640
DEVICE_TILES = DEVICE_COMB // 8

# nextpnr's own cells, kept apart from the design's units
PACKER_CELLS = re.compile(r"^\$(PACKER_(GND|VCC)|gbuf\$)")
FEED_CELL = re.compile(r"^\$nextpnr_CCU2C_\d+\$CCU2_COMB[01]$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/(.+)$")
SLICE_BEL = re.compile(r"^SLICE([A-D])\.(K|FF)([01])$")

# Ports on dedicated wires inside a slice, never on general routing
DEDICATED = {
    "TRELLIS_COMB": {"FCI", "FXA", "FXB", "WAD0", "WAD1", "WAD2", "WAD3", "WD"},
    "TRELLIS_FF": {"DI"},
}


def say(message):
    print(f"netlist_stats: {message}", file=sys.stderr, flush=True)


def fail(message):
    say(f"FAILED: {message}")
    sys.exit(1)


def unit_of(name):
    base = name.split("$", 1)[0]
    parts = base.split(".")
    if len(parts) >= 3:
        return ".".join(parts[:2])
    if len(parts) == 2:
        return parts[0]
    return "top"


class Netlist:
    def __init__(self, path):
        say(f"reading {path}")
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        modules = data.get("modules")
        if not isinstance(modules, dict) or not modules:
            fail(f"{path} has no modules")
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1 and "top" in modules:
            tops = [modules["top"]]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top modules")
        top = tops[0]
        self.cells = top.get("cells")
        if not self.cells:
            fail(f"{path} has no cells in its top module")
        self.packed = any(c.get("type") == "TRELLIS_COMB" for c in self.cells.values())
        self.nets = top.get("netnames", {})

        # Name every net bit by its shortest visible name
        self.bit_name = {}
        self.named_bit = {}
        self.global_bits = set()
        for name, net in top.get("netnames", {}).items():
            if len(net["bits"]) == 1 and isinstance(net["bits"][0], int):
                self.named_bit[name] = net["bits"][0]
            hidden = net.get("hide_name", 0) == 1
            if net.get("attributes", {}).get("ECP5_IS_GLOBAL"):
                self.global_bits.update(b for b in net["bits"] if isinstance(b, int))
            for bit in net["bits"]:
                if not isinstance(bit, int):
                    continue
                old = self.bit_name.get(bit)
                key = (hidden, len(name))
                if old is None or key < old[0]:
                    self.bit_name[bit] = (key, name)
        self.bit_name = {bit: entry[1] for bit, entry in self.bit_name.items()}

        # Index drivers and users of every bit
        self.driver = {}
        self.users = collections.defaultdict(list)
        for cell_name, cell in self.cells.items():
            if "type" not in cell or "connections" not in cell:
                fail(f"cell {cell_name} has no type or connections")
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {cell_name} has no port directions")
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.users[bit].append((cell_name, port))
        say(f"{len(self.cells)} cells, {len(self.driver)} driven nets, "
            f"{'nextpnr packed' if self.packed else 'Yosys'} netlist")

    def net(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) != 1:
            return None
        return bits[0] if isinstance(bits[0], int) else None

    def location(self, cell_name):
        bel = self.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            return None
        match = BEL.match(bel)
        if match is None:
            fail(f"cell {cell_name} has an unreadable BEL {bel}")
        return int(match.group(1)), int(match.group(2)), match.group(3)


def comb_count(cell):
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        return 1
    if kind == "LUT4":
        return 1
    if kind == "CCU2C":
        return 2
    if kind == "TRELLIS_DPR16X4":
        return 6
    return 0


def comb_class(cell):
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        mode = cell.get("parameters", {}).get("MODE", "LOGIC")
        return {"LOGIC": "logic", "CCU2": "carry", "DPRAM": "lutram", "RAMW_BLOCK": "lutram"}.get(mode)
    return {"LUT4": "logic", "CCU2C": "carry", "TRELLIS_DPR16X4": "lutram"}.get(kind)


def carry_links(netlist):
    # Map each carry cell to the carry cell after it, one entry per CCU2C
    if netlist.packed:
        carry_in, carry_out = "FCI", "FCO"
        cells = {n: c for n, c in netlist.cells.items()
                 if c["type"] == "TRELLIS_COMB" and comb_class(c) == "carry"}
        group = {}
        for name in cells:
            if not name.endswith(("$CCU2_COMB0", "$CCU2_COMB1")):
                fail(f"carry cell {name} is not one half of a CCU2C")
            group[name] = name[: -len("$CCU2_COMB0")]
        halves = collections.defaultdict(dict)
        for name, base in group.items():
            halves[base][name[-1]] = name
        for base, pair in halves.items():
            if set(pair) != {"0", "1"}:
                fail(f"CCU2C {base} lacks one of its halves")
        follows = {}
        for base, pair in halves.items():
            bit = netlist.net(pair["1"], carry_out)
            if bit is None:
                continue
            for user, port in netlist.users.get(bit, []):
                if port == carry_in and user in group:
                    follows[base] = group[user]
        heads = {base: pair["0"] for base, pair in halves.items()}
        return list(halves), follows, heads
    carry_in, carry_out = "CIN", "COUT"
    bases = [n for n, c in netlist.cells.items() if c["type"] == "CCU2C"]
    follows = {}
    for base in bases:
        bit = netlist.net(base, carry_out)
        if bit is None:
            continue
        for user, port in netlist.users.get(bit, []):
            if port == carry_in and netlist.cells[user]["type"] == "CCU2C":
                follows[base] = user
    return bases, follows, {base: base for base in bases}


def carry_chains(netlist):
    bases, follows, heads = carry_links(netlist)
    has_previous = set(follows.values())
    chains = []
    for base in bases:
        if base in has_previous:
            continue
        chain = [base]
        while chain[-1] in follows:
            chain.append(follows[chain[-1]])
            if len(chain) > len(bases):
                fail("carry chain loops")
        chains.append(chain)
    if sum(len(c) for c in chains) != len(bases):
        fail("carry cells outside any chain")
    return chains


def attribute_cells(netlist, chains):
    unit = {}
    feeds = collections.Counter()
    for chain in chains:
        named = [b for b in chain if not FEED_CELL.match(b + "$CCU2_COMB0")]
        if not named:
            fail(f"carry chain of {chain[0]} holds only nextpnr feed cells")
        owner = unit_of(named[0])
        for base in chain:
            if FEED_CELL.match(base + "$CCU2_COMB0"):
                unit[base + "$CCU2_COMB0"] = owner
                unit[base + "$CCU2_COMB1"] = owner
                if base == chain[0]:
                    feeds["in"] += 1
                elif base == chain[-1]:
                    feeds["out"] += 1
                else:
                    feeds["tap"] += 1
    for name in netlist.cells:
        if name in unit:
            continue
        if FEED_CELL.match(name):
            fail(f"feed cell {name} is in no carry chain")
        if PACKER_CELLS.match(name):
            unit[name] = "nextpnr"
        elif name.startswith("$"):
            fail(f"cannot attribute cell {name} to a unit")
        else:
            unit[name] = unit_of(name)
    return unit, feeds


def table(header, rows):
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for row in rows:
        print("| " + " | ".join(f"{v:,}" if isinstance(v, int) else str(v) for v in row) + " |")
    print()


def report_units(netlist, unit, chains, feeds):
    say("counting cells by unit")
    counts = collections.defaultdict(collections.Counter)
    for name, cell in netlist.cells.items():
        entry = counts[unit[name]]
        kind = comb_class(cell)
        if kind is not None:
            entry[kind] += comb_count(cell)
            if FEED_CELL.match(name):
                entry["feed"] += 1
        elif cell["type"] in ("TRELLIS_FF", "DP16KD", "MULT18X18D"):
            entry[cell["type"]] += 1
    for entry in counts.values():
        entry["comb"] = entry["logic"] + entry["carry"] + entry["lutram"]
    rows = []
    total = collections.Counter()
    for name, entry in sorted(counts.items(), key=lambda item: -item[1]["comb"]):
        if entry["comb"] == 0 and entry["TRELLIS_FF"] == 0 and entry["DP16KD"] == 0 and entry["MULT18X18D"] == 0:
            continue
        total.update(entry)
        rows.append([name, entry["logic"], entry["carry"], entry["feed"], entry["lutram"], entry["comb"],
                     f"{100 * entry['comb'] / DEVICE_COMB:.1f}%", entry["TRELLIS_FF"], entry["DP16KD"],
                     entry["MULT18X18D"]])
    rows.append(["total", total["logic"], total["carry"], total["feed"], total["lutram"], total["comb"],
                 f"{100 * total['comb'] / DEVICE_COMB:.1f}%", total["TRELLIS_FF"], total["DP16KD"],
                 total["MULT18X18D"]])
    print("## Cells by unit\n")
    table(["Unit", "Logic LUT", "Carry", "Feed cells", "LUT RAM", "COMB", "Device", "FF", "DP16KD", "MULT18X18D"],
          rows)

    say("measuring carry chains")
    lengths = collections.Counter(sum(1 for base in chain if not FEED_CELL.match(base + "$CCU2_COMB0"))
                                  for chain in chains)
    print("## Carry chains\n")
    print(f"{sum(lengths.values()):,} chains of {sum(k * v for k, v in lengths.items()):,} CCU2C. "
          f"nextpnr added {feeds['in']:,} feed-in cells at chain heads, {feeds['out']:,} feed-out cells "
          f"at chain ends and {feeds['tap']:,} inside chains where an inner carry drives logic.\n")
    bands = [(1, 2), (3, 7), (8, 12), (13, 20), (21, 10000)]
    rows = []
    for low, high in bands:
        number = sum(v for k, v in lengths.items() if low <= k <= high)
        cells = sum(k * v for k, v in lengths.items() if low <= k <= high)
        rows.append([f"{low} to {high}" if high < 10000 else f"{low} or more", number, cells])
    table(["CCU2C per chain", "Chains", "CCU2C"], rows)


def report_control_sets(netlist, unit):
    say("counting control sets")
    flip_flops = [n for n, c in netlist.cells.items() if c["type"] == "TRELLIS_FF"]
    sets = collections.Counter()
    tile_sets = collections.defaultdict(collections.Counter)
    lsr_class = collections.Counter()
    lsr_nets = collections.defaultdict(set)
    per_reset = collections.Counter()
    for name in flip_flops:
        clock = netlist.net(name, "CLK")
        reset = netlist.net(name, "LSR")
        enable = netlist.net(name, "CE")
        mode = netlist.cells[name].get("parameters", {}).get("SRMODE", "LSR_OVER_CE")
        sets[(clock, reset, enable)] += 1
        per_reset[reset] += 1
        tile_sets[(clock, reset, mode)][enable] += 1
        if reset is None:
            kind = "none"
        else:
            driver = netlist.driver.get(reset)
            driver_type = netlist.cells[driver[0]]["type"] if driver else "undriven"
            if driver_type == "TRELLIS_FF":
                kind = "register"
            elif driver_type in ("TRELLIS_COMB", "LUT4"):
                kind = "logic"
            else:
                kind = driver_type
        lsr_class[kind] += 1
        lsr_nets[kind].add(reset)

    # Split the LUT-driven clears by whether a domain reset reaches them within three LUTs
    def reaches_reset(bit, depth):
        if bit in lsr_nets["register"]:
            return True
        driver = netlist.driver.get(bit)
        if driver is None or depth == 0 or comb_class(netlist.cells[driver[0]]) != "logic":
            return False
        return any(reaches_reset(netlist.net(driver[0], port), depth - 1)
                   for port in "ABCD" if netlist.net(driver[0], port) is not None)

    for reset in list(lsr_nets["logic"]):
        if reaches_reset(reset, 3):
            lsr_nets["logic"].discard(reset)
            lsr_nets["gated"].add(reset)
            lsr_class["logic"] -= per_reset[reset]
            lsr_class["gated"] += per_reset[reset]

    # Each slice shares one CE and each tile of four slices one CLK and LSR
    slices = 0
    tiles = 0
    for groups in tile_sets.values():
        needed = sum(math.ceil(number / 2) for number in groups.values())
        slices += needed
        tiles += math.ceil(needed / 4)

    print("## Control sets\n")
    print(f"{len(flip_flops):,} flip-flops in {len(sets):,} (clock, LSR, CE) sets and "
          f"{len(tile_sets):,} (clock, LSR, mode) tile classes. "
          f"At least {slices:,} slices and {tiles:,} tiles of {DEVICE_TILES:,} hold them, "
          f"against {math.ceil(len(flip_flops) / 8):,} tiles when packed eight to a tile.\n")
    names = {"none": "no LSR (constant)", "register": "LSR driven by a register (domain resets)",
             "gated": "LSR from a LUT that merges a domain reset with a local clear",
             "logic": "LSR from a LUT with no domain reset in three levels (local clears)"}
    rows = [[names.get(kind, f"LSR driven by {kind}"), len(lsr_nets[kind] - {None}), number]
            for kind, number in lsr_class.most_common()]
    table(["LSR class", "Nets", "Flip-flops"], rows)

    say("checking flip-flop pairing")
    if netlist.packed:
        reasons = collections.Counter()
        for name in flip_flops:
            cell = netlist.cells[name]
            if "DI" in cell["connections"]:
                reasons["paired with its driving LUT (DI)"] += 1
                continue
            bit = netlist.net(name, "M")
            driver = netlist.driver.get(bit) if bit is not None else None
            if driver is None:
                reasons["constant or undriven D"] += 1
                continue
            driver_cell = netlist.cells[driver[0]]
            if driver_cell["type"] == "TRELLIS_COMB":
                mode = driver_cell.get("parameters", {}).get("MODE", "LOGIC")
                if mode == "CCU2":
                    reasons["D from a carry cell, tile rules refused"] += 1
                else:
                    reasons["D from a LUT already paired with another flip-flop"] += 1
            else:
                reasons[f"D from {driver_cell['type']}"] += 1
        print("Pairing by nextpnr's packer (a paired flip-flop keeps DI, an unpaired one is moved to M):\n")
        table(["Flip-flop input", "Flip-flops"], reasons.most_common())

    placed = [name for name in flip_flops if netlist.location(name) is not None]
    if placed:
        same = 0
        for name in placed:
            x, y, bel = netlist.location(name)
            match = SLICE_BEL.match(bel)
            if match is None:
                fail(f"flip-flop {name} sits on {bel}")
            port = "DI" if "DI" in netlist.cells[name]["connections"] else "M"
            bit = netlist.net(name, port)
            driver = netlist.driver.get(bit) if bit is not None else None
            if driver is None or driver[1] != "F":
                continue
            if netlist.location(driver[0]) == (x, y, f"SLICE{match.group(1)}.K{match.group(3)}"):
                same += 1
        print(f"After placement, {same:,} of {len(placed):,} flip-flops sit in the logic cell of the LUT "
              f"that drives their D, and {len(placed) - same:,} do not.\n")


def routed_sinks(netlist, bit):
    for user, port in netlist.users.get(bit, []):
        kind = netlist.cells[user]["type"]
        if port in DEDICATED.get(kind, ()):
            continue
        yield user, port


def report_nets(netlist, unit, top_nets, top_pairs):
    say("measuring fan-out and buses")
    fanout = []
    pairs = collections.defaultdict(lambda: {"nets": 0, "arcs": 0, "distance": 0, "placed": 0,
                                              "names": collections.Counter()})
    wire = collections.Counter()
    for bit, (driver, driver_port) in netlist.driver.items():
        if bit in netlist.global_bits or PACKER_CELLS.match(driver):
            continue
        sinks = list(routed_sinks(netlist, bit))
        if not sinks:
            continue
        name = netlist.bit_name.get(bit, f"bit {bit}")
        source_unit = unit[driver]
        fanout.append((len(sinks), name, source_unit))
        source = netlist.location(driver)
        crossing = set()
        span = []
        if source:
            span.append(source[:2])
        for user, _ in sinks:
            target_unit = unit[user]
            where = netlist.location(user)
            if where:
                span.append(where[:2])
            if target_unit == source_unit:
                continue
            entry = pairs[(source_unit, target_unit)]
            entry["arcs"] += 1
            if source and where:
                entry["distance"] += abs(source[0] - where[0]) + abs(source[1] - where[1])
                entry["placed"] += 1
            if target_unit not in crossing:
                crossing.add(target_unit)
                entry["nets"] += 1
                entry["names"][re.sub(r"\[\d+\]$", "", name)] += 1
        if len(span) > 1:
            xs = [p[0] for p in span]
            ys = [p[1] for p in span]
            wire["crossing" if crossing else "inside"] += max(xs) - min(xs) + max(ys) - min(ys)

    print("## Highest fan-out\n")
    print("Global clocks, constants and dedicated slice wires are left out.\n")
    fanout.sort(key=lambda item: (-item[0], item[1]))
    table(["Net", "Fan-out", "Driver unit"], [[n, f, u] for f, n, u in fanout[:top_nets]])

    print("## Buses between units\n")
    has_placement = any(entry["placed"] for entry in pairs.values())
    rows = []
    ranked = sorted(pairs.items(), key=lambda item: -item[1]["nets"])[:top_pairs]
    for (source_unit, target_unit), entry in ranked:
        widest = ", ".join(f"{n} ({c})" for n, c in entry["names"].most_common(2))
        row = [source_unit, target_unit, entry["nets"], entry["arcs"]]
        if has_placement:
            mean = entry["distance"] / entry["placed"] if entry["placed"] else 0
            row += [f"{mean:.1f}", f"{entry['distance']:,}"]
        rows.append(row + [widest])
    header = ["From", "To", "Nets", "Arcs"]
    if has_placement:
        header += ["Mean distance (tiles)", "Arc tiles"]
    table(header + ["Widest buses"], rows)

    if has_placement:
        ranked = sorted(pairs.items(), key=lambda item: -item[1]["distance"])[:top_pairs]
        print("## Longest wiring between units\n")
        rows = [[s, t, e["nets"], f"{e['distance'] / e['placed']:.1f}", f"{e['distance']:,}"]
                for (s, t), e in ranked if e["placed"]]
        table(["From", "To", "Nets", "Mean distance (tiles)", "Arc tiles"], rows)
        total = wire["inside"] + wire["crossing"]
        print(f"Half-perimeter wire length: {total:,} tiles, {wire['crossing']:,} "
              f"({100 * wire['crossing'] / total:.0f}%) on nets that leave their unit.\n")


def main():
    parser = argparse.ArgumentParser(description="Cell, control-set and bus statistics of an ECP5 netlist")
    parser.add_argument("netlist", help="Yosys or nextpnr JSON netlist; a placed one adds distances")
    parser.add_argument("--nets", type=int, default=30, help="rows of the fan-out table")
    parser.add_argument("--pairs", type=int, default=30, help="rows of the bus tables")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    say("tracing carry chains")
    chains = carry_chains(netlist)
    unit, feeds = attribute_cells(netlist, chains)
    say(f"{len(set(unit.values()))} units")

    print(f"# Netlist statistics of {args.netlist}\n")
    report_units(netlist, unit, chains, feeds)
    report_control_sets(netlist, unit)
    report_nets(netlist, unit, args.nets, args.pairs)
    say("done")


if __name__ == "__main__":
    main()
