#!/usr/bin/env python3
"""Disconnect the ends of the carry chains in a synthesized netlist"""
import json
import sys


def reads_carry_in(cell):
    # The first half passes its carry in wherever its LUT4 can be 1
    if cell["parameters"].get("INJECT1_0", "YES") != "NO":
        return True
    table = int(cell["parameters"]["INIT0"], 2)
    choices = []
    for pin in ("A0", "B0", "C0", "D0"):
        bit = cell["connections"].get(pin, ["x"])[0]
        choices.append([int(bit)] if bit in ("0", "1") else [0, 1])
    return any(table >> (a + 2 * b + 4 * c + 8 * d) & 1
               for a in choices[0] for b in choices[1] for c in choices[2] for d in choices[3])


def give_nets(design, top):
    # Give every free chain end a net of its own, for simulators that refuse a constant on an output
    names = top["netnames"]
    next_bit = 1 + max(bit for net in names.values() for bit in net["bits"] if isinstance(bit, int))
    given = 0
    for cell in top["cells"].values():
        for port in ("CIN", "COUT"):
            if cell["type"] == "CCU2C" and cell["connections"].get(port) == ["x"]:
                cell["connections"][port] = [next_bit]
                names["$carry_end$%d" % next_bit] = {"hide_name": 1, "bits": [next_bit], "attributes": {}}
                next_bit += 1
                given += 1
    return given


def main():
    arguments = sys.argv[1:]
    simulation = arguments[:1] == ["--simulation"]
    if simulation:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit("usage: carry_ends.py [--simulation] NETLIST_IN NETLIST_OUT")
    design = json.load(open(arguments[0]))
    top = [module for module in design["modules"].values()
           if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(top) != 1:
        sys.exit("carry_ends: expected one top module, found %d" % len(top))
    cells = top[0]["cells"]
    if simulation:
        given = give_nets(design, top[0])
        json.dump(design, open(arguments[1], "w"))
        print("carry_ends: %d free chain ends given nets of their own" % given)
        return

    # Count the readers of every net bit
    readers = {}
    for cell in cells.values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    readers[bit] = readers.get(bit, 0) + 1
    for port in top[0]["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit] = readers.get(bit, 0) + 1

    # Free the carry in of chain heads and the unread carry out of chain tails
    heads = tails = 0
    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        if "port_directions" not in cell:
            sys.exit("carry_ends: %s has no port directions" % name)
        carry_in = cell["connections"].get("CIN", ["x"])[0]
        if carry_in in ("0", "1"):
            if reads_carry_in(cell):
                sys.exit("carry_ends: %s has a constant carry in that its first half reads" % name)
            cell["connections"]["CIN"] = ["x"]
            heads += 1
        carry_out = cell["connections"].get("COUT", ["x"])[0]
        if not isinstance(carry_out, str) and readers.get(carry_out, 0) == 0:
            cell["connections"]["COUT"] = ["x"]
            tails += 1

    json.dump(design, open(arguments[1], "w"))
    print("carry_ends: %d chain heads and %d chain tails disconnected" % (heads, tails))


if __name__ == "__main__":
    main()
