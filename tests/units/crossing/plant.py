#!/usr/bin/env python3
"""Ports that take a transfer in reset"""

import sys
from pathlib import Path

# Each fault rewrites one line of a copy and is switched on by +plant_<name>
PLANTS = [
    ("rtl/common/async_fifo.sv", "fifo_write_in_reset",
     "  assign write_full = write_blocked ||",
     "  assign write_full = (write_blocked && !(plant_fifo_write_in_reset && write_reset)) ||"),
    ("rtl/common/async_fifo.sv", "fifo_read_in_reset",
     "  assign read_valid = head_valid && !write_reset_at_read;",
     "  assign read_valid = plant_fifo_read_in_reset && read_reset || head_valid && !write_reset_at_read;"),
    ("rtl/host/register_bridge.sv", "bridge_memory_in_reset",
     "    if (memory_reset) begin",
     "    if (memory_reset && !(plant_bridge_memory_in_reset && request.valid)) begin"),
    ("rtl/host/register_bridge.sv", "bridge_destination_in_reset",
     "      destination_request.valid <= 1'b0;",
     "      destination_request.valid <= plant_bridge_destination_in_reset && request_level;"),
]


def main():
    root, out = Path(sys.argv[1]), Path(sys.argv[2])
    for name in sorted({plant[0] for plant in PLANTS}):
        lines = (root / name).read_text().split("\n")
        switches = []
        for file, plant, line, faulty in PLANTS:
            if file != name:
                continue
            found = [index for index, text in enumerate(lines) if line in text]
            if len(found) != 1:
                print(f"[plant] {plant}: {name} has {len(found)} lines with '{line.strip()}', expected one")
                return 1
            lines[found[0]] = lines[found[0]].replace(line, faulty)
            switches.append(f'  bit plant_{plant} = $test$plusargs("plant_{plant}");')
            print(f"[plant] {plant}: {name}")

        # Declare the switches after the port list
        end = lines.index(");")
        lines[end + 1:end + 1] = [""] + switches
        (out / Path(name).name).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
