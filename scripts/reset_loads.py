#!/usr/bin/env python3
# Domain reset loads

import argparse
import collections
import re
import sys

from netlist_stats import Netlist

# Outputs of the clock and reset block, one net bit per domain
DOMAINS = [
    ("link_left", "link_reset", 0),
    ("link_right", "link_reset", 1),
    ("pixel", "pixel_reset", 0),
    ("label", "label_reset", 0),
    ("memory", "memory_reset", 0),
    ("phy_rx", "phy_rx_reset", 0),
]

FLIP_FLOP = "TRELLIS_FF"
LUT = "LUT4"
LUT_INPUTS = ("A", "B", "C", "D")
SOURCE = re.compile(r"(rtl/[^:|]+\.sv)")


def say(message):
    print(f"reset_loads: {message}", file=sys.stderr, flush=True)


def register_of(cell_name):
    base = cell_name.split("$", 1)[0]
    return re.split(r"_(TRELLIS_FF|LUT4|CCU2C|DP16KD|MULT18X18D)", base, maxsplit=1)[0]


def instance_of(register):
    return register.rsplit(".", 1)[0] if "." in register else "top"


def file_of(netlist, cell_name):
    match = SOURCE.search(netlist.cells[cell_name].get("attributes", {}).get("src", ""))
    return match.group(1) if match else None


def find_reset_nets(netlist):
    """Each domain's root and every flip-flop that it sets asynchronously"""
    nets = {}
    for domain, name, index in DOMAINS:
        net = netlist.nets.get(name)
        if net is None or len(net["bits"]) <= index or not isinstance(net["bits"][index], int):
            sys.exit(f"reset_loads: FAILED: no net {name}[{index}] for the {domain} domain")
        root = net["bits"][index]
        nets[root] = (domain, "root", name if len(net["bits"]) == 1 else f"{name}[{index}]", 0)

        # Follow asynchronous sets down the tree
        work = [root]
        while work:
            bit = work.pop(0)
            for cell_name, port in netlist.users[bit]:
                cell = netlist.cells[cell_name]
                if cell["type"] != FLIP_FLOP or port != "LSR":
                    continue
                if not cell["parameters"].get("SRMODE", "").startswith("ASYNC"):
                    continue
                output = netlist.net(cell_name, "Q")
                if output is not None and output not in nets:
                    nets[output] = (domain, "copy", register_of(cell_name), nets[bit][3] + 1)
                    work.append(output)
    return nets


def reaching(netlist, reset_nets, bit, depth, memo):
    """Domains whose reset reaches a bit through at most depth LUTs"""
    if bit in reset_nets:
        return {reset_nets[bit][0]}
    if depth == 0 or bit not in netlist.driver:
        return set()
    key = (bit, depth)
    if key not in memo:
        cell_name, _ = netlist.driver[bit]
        found = set()
        if netlist.cells[cell_name]["type"] == LUT:
            for port in LUT_INPUTS:
                source = netlist.net(cell_name, port)
                if source is not None:
                    found |= reaching(netlist, reset_nets, source, depth - 1, memo)
        memo[key] = found
    return memo[key]


def reset_flip_flops(netlist, reset_nets):
    """Every flip-flop that a domain reset reaches, with the path it takes"""
    memo = {}
    register_file = {}
    rows = []
    for cell_name, cell in netlist.cells.items():
        if cell["type"] != FLIP_FLOP:
            continue
        if netlist.net(cell_name, "Q") in reset_nets:
            continue
        register = register_of(cell_name)
        source = file_of(netlist, cell_name)
        if source:
            register_file.setdefault(instance_of(register), collections.Counter())[source] += 1
        for port, depth, path in (("LSR", 3, "clear"), ("CE", 1, "enable"), ("DI", 1, "data")):
            bit = netlist.net(cell_name, port)
            if bit is None:
                continue
            domains = reaching(netlist, reset_nets, bit, depth, memo)
            if domains:
                if port == "LSR" and bit not in reset_nets:
                    path = "merged clear"
                rows.append((register, source, tuple(sorted(domains)), path))
                break

    # Name flip-flops without a source line by the file of their instance
    def file_for(register, source):
        if source:
            return source
        instance = instance_of(register)
        while instance:
            if instance in register_file:
                return register_file[instance].most_common(1)[0][0]
            instance = instance.rsplit(".", 1)[0] if "." in instance else ""
        return "(no source)"

    return [(register, file_for(register, source), domains, path)
            for register, source, domains, path in rows]


def read_listed(path):
    """Reset nets known to exceed the limit: a name pattern and a reason a line"""
    listed = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"reset_loads: FAILED: cannot read {path}: {error}")
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        pattern, _, reason = text.partition(",")
        if not reason.strip():
            sys.exit(f"reset_loads: FAILED: {path}:{number} gives no reason")
        try:
            listed.append((re.compile(pattern.strip()), reason.strip()))
        except re.error as error:
            sys.exit(f"reset_loads: FAILED: {path}:{number}: {error}")
    return listed


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description="Loads of the domain resets and their copies")
    parser.add_argument("netlist", help="Yosys or nextpnr JSON netlist")
    parser.add_argument("--registers", action="store_true",
                        help="list the flip-flops that each reset reaches by file and register")
    parser.add_argument("--limit", type=int,
                        help="fail when a reset net drives more than this many pins")
    parser.add_argument("--depth", type=int,
                        help="fail when a reset net at another depth drives anything but copies")
    parser.add_argument("--listed", metavar="FILE",
                        help="reset nets known to exceed the limit, each with its reason; a listed "
                             "net within the limit fails the check")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    reset_nets = find_reset_nets(netlist)
    copies = sum(1 for entry in reset_nets.values() if entry[1] == "copy")
    deepest = max(entry[3] for entry in reset_nets.values())
    say(f"{len(reset_nets) - copies} domain resets, {copies} copies, {deepest} levels")

    # Pins on every reset net, and on each domain by unit
    print("Reset nets")
    net_rows = []
    misplaced = []
    by_unit = collections.defaultdict(collections.Counter)
    for bit, (domain, kind, name, depth) in reset_nets.items():
        loads = netlist.users[bit]
        net_rows.append((domain, kind, name, depth, len(loads)))
        others = [cell for cell, _ in loads if netlist.net(cell, "Q") not in reset_nets]
        if arguments.depth is not None and depth != arguments.depth and others:
            misplaced.append((domain, name, depth, len(others)))
        for cell_name, _ in loads:
            by_unit[domain][instance_of(register_of(cell_name))] += 1
    net_rows.sort(key=lambda row: (row[0], row[3], -row[4]))
    table(("Domain", "Kind", "Net", "Depth", "Pins"), net_rows)

    print("Pins by unit")
    for domain, _, _ in DOMAINS:
        units = sorted(by_unit[domain].items(), key=lambda item: -item[1])
        table((domain, "Pins"), [(unit, count) for unit, count in units])

    # Flip-flops that each domain reset reaches
    flops = reset_flip_flops(netlist, reset_nets)
    say(f"{len(flops)} flip-flops reached by a domain reset")
    by_domain = collections.defaultdict(collections.Counter)
    for _, _, domains, path in flops:
        for domain in domains:
            by_domain[domain][path] += 1
    print("Flip-flops reached by each domain reset")
    paths = ("clear", "merged clear", "enable", "data")
    table(("Domain", "Pins") + paths + ("Total",),
          [(domain, sum(row[4] for row in net_rows if row[0] == domain))
           + tuple(by_domain[domain][path] for path in paths)
           + (sum(by_domain[domain].values()),) for domain, _, _ in DOMAINS])

    if arguments.registers:
        print("Flip-flops reached by file and register")
        per_register = collections.Counter()
        for register, source, domains, _ in flops:
            name = re.sub(r"\[\d+\]$", "", register.rsplit(".", 1)[-1])
            per_register[(source, "+".join(domains), name)] += 1
        table(("File", "Domain", "Register", "Flip-flops"),
              [key + (count,) for key, count in sorted(per_register.items())])

    failures = []
    if arguments.limit is not None:
        listed = read_listed(arguments.listed) if arguments.listed else []
        matched = set()
        over = []
        for domain, kind, name, _, pins in (row for row in net_rows if row[4] > arguments.limit):
            entry = next((index for index, (pattern, _) in enumerate(listed) if pattern.search(name)), None)
            if entry is None:
                say(f"{domain} {kind} {name} drives {pins} pins, over {arguments.limit}")
                over.append(name)
            else:
                say(f"{domain} {kind} {name} drives {pins} pins, over {arguments.limit}, listed miss: "
                    f"{listed[entry][1]}")
                matched.add(entry)
        for index, (pattern, reason) in enumerate(listed):
            if index not in matched:
                say(f"listed miss {pattern.pattern} matches no net over the limit, remove it ({reason})")
                failures.append(f"listed miss {pattern.pattern} passed")
        if over:
            failures.append(f"{len(over)} reset nets over {arguments.limit} pins")
        elif matched:
            say(f"every reset net within {arguments.limit} pins except {len(matched)} listed misses")
        else:
            say(f"every reset net within {arguments.limit} pins")
    if arguments.depth is not None:
        for domain, name, depth, count in misplaced:
            say(f"{domain} {name} at depth {depth} drives {count} pins that are not copies")
        if misplaced:
            failures.append(f"{len(misplaced)} reset nets with loads off depth {arguments.depth}")
        else:
            say(f"every load at depth {arguments.depth}")
    if failures:
        sys.exit(f"reset_loads: FAILED: {', '.join(failures)}")


if __name__ == "__main__":
    main()
