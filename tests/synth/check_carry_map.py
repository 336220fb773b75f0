#!/usr/bin/env python3
"""Carry chain map check: equivalence, free chain ends, no nextpnr feed cells"""
import collections
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CARRY_MAP = os.path.join(ROOT, "scripts", "carry_map.v")
CARRY_ENDS = os.path.join(ROOT, "scripts", "carry_ends.py")

# Every operation that Yosys maps to $alu, at odd and even widths
GOLD = """
module arithmetic(
  input [12:0] a, b, input signed [12:0] sa, sb, input [4:0] p, q,
  input [8:0] r, s, input [15:0] u, v, input carry,
  output [12:0] sum, difference, signed_difference, output [13:0] wide,
  output less, greater_equal, signed_less, signed_greater_equal,
  output [4:0] short_sum, output short_less, output [8:0] odd_difference,
  output odd_less_constant, odd_greater, output [9:0] odd_wide,
  output [15:0] long_sum, output long_equal_or_less, output [6:0] count);
  assign sum = a + b;
  assign difference = a - b;
  assign signed_difference = sa - sb;
  assign wide = a + b + carry;
  assign less = a < b;
  assign greater_equal = a >= b;
  assign signed_less = sa < sb;
  assign signed_greater_equal = sa >= sb;
  assign short_sum = p + q;
  assign short_less = p < q;
  assign odd_difference = r - s;
  assign odd_less_constant = r < 9'd300;
  assign odd_greater = r > s;
  assign odd_wide = r + s + 10'd1;
  assign long_sum = u + v;
  assign long_equal_or_less = u <= v;
  assign count = u[6:0] + 7'd1;
endmodule
"""


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        sys.exit("carry map: %s failed" % command[0])
    return result.stdout


def free_ends(source, target):
    # Give every disconnected chain end a net of its own, undriven and unread
    design = json.load(open(source))
    module = design["modules"]["arithmetic"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"]
                       if isinstance(bit, int))
    freed = 0
    for cell in module["cells"].values():
        for port in ("CIN", "COUT"):
            if cell["type"] == "CCU2C" and cell["connections"].get(port) == ["x"]:
                cell["connections"][port] = [next_bit]
                module["netnames"]["free_%d" % next_bit] = {"hide_name": 0, "bits": [next_bit],
                                                             "attributes": {}}
                next_bit += 1
                freed += 1
    design["modules"] = {"arithmetic": module}
    json.dump(design, open(target, "w"))
    return freed


def check(folder, carry_map, label):
    gold = os.path.join(folder, "gold.v")
    open(gold, "w").write(GOLD)
    mapped = os.path.join(folder, "mapped.json")
    ends = os.path.join(folder, "ends.json")
    freed = os.path.join(folder, "freed.json")

    # Synthesize with the map, as scripts/synth.sh does
    run(["yosys", "-q", "-p",
         "read_verilog %s; synth_ecp5 -nowidelut -top arithmetic -run begin:map_gates; "
         "techmap -map +/techmap.v -map %s; opt -fast; "
         "synth_ecp5 -nowidelut -top arithmetic -run map_ffs:; write_json %s" % (gold, carry_map, mapped)])
    print("carry map (%s): %s" % (label, run(["python3", CARRY_ENDS, mapped, ends]).strip()))
    free_ends(ends, freed)

    # Prove the mapped netlist equal to the source, with every freed chain end unconstrained
    script = os.path.join(folder, "prove.ys")
    open(script, "w").write("""
read_json {freed}
rename arithmetic gate
read_verilog -overwrite +/ecp5/cells_sim.v
hierarchy -top gate
proc
flatten -wb
opt_clean
read_verilog {gold}
rename arithmetic gold
proc
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
flatten -wb
opt -fast
sat -verify -prove-asserts miter
""".format(freed=freed, gold=gold))
    proof = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    proven = proof.returncode == 0
    print("carry map (%s): equivalence %s" % (label, "proven" if proven else "FAILED"))

    # Pack, and count the feed cells that nextpnr adds
    packed = os.path.join(folder, "packed.json")
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--json", ends, "--pack-only",
         "--write", packed, "--log", os.path.join(folder, "pack.log"), "--quiet"])
    cells = json.load(open(packed))["modules"]["top"]["cells"]
    feeds = sum(1 for name in cells if name.startswith("$nextpnr_CCU2C"))
    modes = collections.Counter(cell["parameters"].get("MODE", "LOGIC") for cell in cells.values()
                                if cell["type"] == "TRELLIS_COMB")
    print("carry map (%s): %d carry and %d logic cells, %d feed cells" %
          (label, modes["CCU2"], modes["LOGIC"], feeds))
    return proven and feeds == 0


def head_reading_carry_refused(folder):
    # Tie A0, C0 and D0 of one chain head to a signal, so that its LUT4 can pass the carry in
    design = json.load(open(os.path.join(folder, "mapped.json")))
    module = design["modules"]["arithmetic"]
    signal = module["ports"]["carry"]["bits"][0]
    heads = [cell for cell in module["cells"].values()
             if cell["type"] == "CCU2C" and cell["connections"].get("CIN", [None])[0] in ("0", "1")]
    if not heads:
        sys.exit("carry map: no chain head with a constant carry in")
    for pin in ("A0", "C0", "D0"):
        heads[0]["connections"][pin] = [signal]
    reading = os.path.join(folder, "reading_head.json")
    json.dump(design, open(reading, "w"))
    result = subprocess.run(["python3", CARRY_ENDS, reading, os.path.join(folder, "reading_ends.json")],
                            capture_output=True, text=True)
    print("carry map (head reading its carry in): " + (result.stdout + result.stderr).strip())
    return result.returncode != 0


def main():
    with tempfile.TemporaryDirectory() as folder:
        good = check(folder, CARRY_MAP, "project map")

        # Rebuild the carries from the wrong sum bit and expect the check to fail
        broken = os.path.join(folder, "broken_map.v")
        text = open(CARRY_MAP).read()
        wrong = "sum[bit_index+1] ^ a_bits"
        if wrong not in text:
            sys.exit("carry map: carry rebuild not found in the map")
        open(broken, "w").write(text.replace(wrong, "sum[bit_index] ^ a_bits", 1))
        caught = not check(folder, broken, "broken carry")

        refused = head_reading_carry_refused(folder)

    print("carry map: broken copy %s" % ("caught" if caught else "NOT caught"))
    print("carry map: chain head that reads its carry in %s" % ("refused" if refused else "NOT refused"))
    if not (good and caught and refused):
        print("0 passed, 1 failed")
        sys.exit(1)
    print("3 passed, 0 failed")


if __name__ == "__main__":
    main()
