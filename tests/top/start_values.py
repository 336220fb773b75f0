#!/usr/bin/env python3
"""Netlist flip-flops with an initial value"""

import argparse
import json
import re
import sys


def read_initial_values(path):
    """Initial value bits by register name, from an RTLIL dump of the flattened RTL"""
    values = {}
    initial = None
    for text in open(path):
        words = text.split()
        if words[:2] == ["attribute", "\\init"]:
            initial = words[2]
        elif words[:1] == ["wire"] and initial is not None:
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            name = words[-1].lstrip("\\")
            sized = re.fullmatch(r"(\d+)'([01xz]+)", initial)
            if sized:
                bits = sized.group(2)[::-1]
            elif re.fullmatch(r"-?\d+", initial):
                bits = format(int(initial) & ((1 << width) - 1), f"0{width}b")[::-1]
            else:
                sys.exit(f"start_values: initial value {initial} of {name} not understood")
            values[name] = bits[:width].ljust(width, "0")
            initial = None
        elif words[:1] == ["attribute"]:
            continue
        else:
            initial = None
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("initial_values", help="RTLIL dump of the RTL registers that carry an init attribute")
    parser.add_argument("output")
    arguments = parser.parse_args()

    values = read_initial_values(arguments.initial_values)
    if not values:
        sys.exit("start_values: no register with an initial value in the RTL dump")
    design = json.load(open(arguments.netlist))
    tops = [module for module in design["modules"].values()
            if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        sys.exit(f"start_values: expected one top module, found {len(tops)}")
    top = tops[0]

    # Drop the cell variants that synthesis derived, so that every cell takes the simulation library's model
    design["modules"] = {name: module for name, module in design["modules"].items() if "$" not in name}

    # Name every net bit by the registers that drive it
    initial_of_bit = {}
    for name, net in top["netnames"].items():
        bits = values.get(name)
        if bits is None:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and index < len(bits) and bits[index] in "01":
                initial_of_bit[bit] = bits[index]

    # Mark each flip-flop whose output is such a bit, and compare its REGSET with the value
    flip_flops = known = wrong = 0
    found = set()
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        flip_flops += 1
        bit = cell["connections"]["Q"][0]
        if bit not in initial_of_bit:
            continue
        known += 1
        found.add(bit)
        cell["parameters"]["KNOWN_START"] = "1"
        regset = "SET" if initial_of_bit[bit] == "1" else "RESET"
        if cell["parameters"].get("REGSET", "RESET").strip() != regset:
            wrong += 1
            print(f"start_values: FAIL flip-flop {name} has REGSET {cell['parameters'].get('REGSET')}, "
                  f"its register starts at {initial_of_bit[bit]}")
    bits_total = sum(len(bits) for bits in values.values())
    print(f"start_values: {len(values)} registers of the RTL carry an initial value, {bits_total} bits")
    print(f"start_values: {known} of {flip_flops} flip-flops start from their REGSET, the others start unknown")
    unmatched = len(set(initial_of_bit) - found)
    if unmatched:
        print(f"start_values: {unmatched} bits with an initial value drive no flip-flop (constant or removed)")
    json.dump(design, open(arguments.output, "w"))
    if not known:
        sys.exit("start_values: no flip-flop matched a register with an initial value")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
