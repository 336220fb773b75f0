#!/usr/bin/env python3
"""Primitive interface check against the Yosys ECP5 black boxes."""

import argparse
import pathlib
import re
import subprocess
import sys

DIRECTIONS = ("input", "output", "inout")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def parse_modules(text):
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", strip_comments(text), re.S):
        name, header, body = match.groups()
        ports = []
        directions = {}
        direction = None
        for item in header.split(","):
            words = item.split()
            if not words:
                continue
            if words[0] in DIRECTIONS:
                direction = words[0]
            port = words[-1]
            ports.append(port)
            if direction:
                directions[port] = direction
        for direction_match in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            for port in direction_match.group(2).split(","):
                directions.setdefault(port.split()[-1], direction_match.group(1))
        parameters = {}
        for parameter in re.finditer(r"\bparameter\s+(\w+)\s*=\s*([^;]+);", body):
            parameters[parameter.group(1)] = parameter.group(2).strip()
        modules[name] = {"ports": ports, "directions": directions, "parameters": parameters}
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", action="store_true", help="expect a renamed port, to prove the check can fail")
    parser.add_argument("models", nargs="*")
    arguments = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parents[2]
    data = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    # DP16KD is an empty black box in cells_sim.v, the others are in cells_bb.v
    reference = parse_modules(pathlib.Path(data, "ecp5", "cells_bb.v").read_text())
    reference.update(parse_modules(pathlib.Path(data, "ecp5", "cells_sim.v").read_text()))
    files = [pathlib.Path(name) for name in arguments.models] or sorted(root.glob("sim/ecp5/*.sv"))
    if not files:
        print("check_interface: no models found")
        return 1

    failures = 0
    for path in files:
        for name, model in parse_modules(path.read_text()).items():
            expected = reference.get(name)
            if expected is None:
                print(f"check_interface: FAIL {name}: not an ECP5 black box")
                failures += 1
                continue
            expected_ports = list(expected["ports"])
            if arguments.mutate:
                expected_ports[0] = expected_ports[0] + "_RENAMED"
            problems = []
            if model["ports"] != expected_ports:
                problems.append(f"ports {model['ports']} != {expected_ports}")
            for port in expected_ports:
                if model["directions"].get(port) != expected["directions"].get(port):
                    problems.append(f"direction of {port}")
            if model["parameters"] != expected["parameters"]:
                missing = sorted(set(expected["parameters"]) - set(model["parameters"]))
                extra = sorted(set(model["parameters"]) - set(expected["parameters"]))
                changed = sorted(key for key in expected["parameters"]
                                 if key in model["parameters"] and model["parameters"][key] != expected["parameters"][key])
                problems.append(f"parameters missing {missing} extra {extra} default changed {changed}")
            if problems:
                print(f"check_interface: FAIL {name}: " + "; ".join(problems))
                failures += 1
            else:
                print(f"check_interface: {name} matches ({len(expected_ports)} ports, {len(expected['parameters'])} parameters)")

    print("PASS check_interface" if failures == 0 else f"FAIL check_interface: {failures} modules differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
