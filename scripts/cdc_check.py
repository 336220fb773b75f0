#!/usr/bin/env python3
"""Clock domain crossing check of a routed design"""

import json
import os
import re
import sys

from timing_check import plan_frequency, plan_name

PINS = "pins"

LINKS = ("link_left", "link_right")
BRIDGED = ("link_left", "link_right", "pixel", "label")
EVERY = ("link_left", "link_right", "pixel", "label", "memory", "phy_rx")
SIDES = ("head_reference_left", "head_reference_right")

# Rows of the crossing table of the clock plan. Each names the launch and
# capture domains and the synchronizer cells where its paths must end. Every
# row must be found in the report, and every crossing must fall in a row.
CROSSINGS = [
    ("Link FIFO per head", LINKS, ("pixel",), r"receiver\.fifo\.(write_gray|write_reset)_sync"),
    ("Link FIFO per head", ("pixel",), LINKS, r"receiver\.fifo\.(read_gray|read_reset)_sync"),
    ("Link lock status", LINKS, ("pixel",), r"pixel\.lock_sync"),
    ("Run FIFO per head", ("pixel",), ("label",),
     r"crossing\.g_run\[\d\]\.run_fifo\.(write_gray|write_reset)_sync"),
    ("Run FIFO per head", ("label",), ("pixel",),
     r"crossing\.g_run\[\d\]\.run_fifo\.(read_gray|read_reset)_sync"),
    ("Label reset to run encoders", ("label",), ("pixel",), r"crossing\.label_reset_sync"),
    ("History FIFO per head section", ("pixel",), ("memory",),
     r"writer\.g_cross\[\d\]\.fifo\.(write_gray|write_reset)_sync"),
    ("History FIFO per head section", ("memory",), ("pixel",),
     r"writer\.g_cross\[\d\]\.fifo\.(read_gray|read_reset)_sync"),
    ("Line number", ("pixel",), ("memory",), r"crossing\.line_transfer\.(request|value)_sync"),
    ("Line number", ("memory",), ("pixel",), r"crossing\.line_transfer\.acknowledge_sync"),
    ("Record FIFO", ("label",), ("memory",), r"crossing\.record_fifo\.(write_gray|write_reset)_sync"),
    ("Record FIFO", ("memory",), ("label",), r"crossing\.record_fifo\.(read_gray|read_reset)_sync"),
    ("Receive frame FIFO", ("phy_rx",), ("memory",), r"receive_mac\.frame_fifo\.(write_gray|write_reset)_sync"),
    ("Receive frame FIFO", ("memory",), ("phy_rx",), r"receive_mac\.frame_fifo\.(read_gray|read_reset)_sync"),
    ("Register bus bridge", ("memory",), BRIDGED, r"bridges\[\d\]\.bridge\.request(_fields)?_sync"),
    ("Register bus bridge", BRIDGED, ("memory",),
     r"bridges\[\d\]\.bridge\.(acknowledge|answer|armed|destination_reset)_sync"),
    ("Domain reset status", EVERY, ("memory",), r"(clocks\.in_reset_sync|host\.receive_reset_sync)"),
    ("Encoder and trigger inputs", (PINS,), ("pixel",), r"trigger\.pin_sync"),
    ("PLL lock status", (PINS,), ("memory",), r"clocks\.locked_sync"),
    ("Domain reset", (PINS, "memory"), EVERY + SIDES, r"^clocks\."),
    ("Side start-up sequence", SIDES, LINKS,
     r"^clocks\.g_side\[\d\]\.link_(sync\.(stages|reset)|reset)"),
]

# A sync_bits first stage, or either stage of a reset_sync at its
# asynchronous set. nextpnr may name the second stage after any net that
# the reset output drives, such as clocks.pixel_reset.
SYNC_FIRST = re.compile(r"(^|\.)\w+_sync\.first(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$")
RESET_STAGE = re.compile(r"((^|\.)\w+_sync\.(stages|reset)|^clocks\.([\w\[\]]+\.)?\w+_reset)"
                         r"(\[\d+\])?(_TRELLIS_FF_Q(_\d+)?)?$")
MAX_DELAY = re.compile(r"^Info: Max delay (<async>|posedge \S+|negedge \S+)\s+-> (<async>|posedge \S+|negedge \S+)\s*: (-?\d+\.\d+) ns$")


def domain(event):
    """Plan domain of a nextpnr clock event such as 'posedge pixel_clock'"""
    if event == "<async>":
        return PINS
    return plan_name(event.split(" ", 1)[1])


def bound(launch, capture):
    """Routed bound of a crossing: one period of the faster of its clocks"""
    periods = [1000.0 / plan_frequency(name) for name in (launch, capture) if name != PINS]
    return min(periods)


def synchronizer(cell, port):
    """Kind of synchronizer stage that a cell and port are, or None"""
    if SYNC_FIRST.search(cell):
        return "synchronizer"
    if RESET_STAGE.search(cell) and port == "LSR":
        return "reset synchronizer"
    return None


def log_delays(log_path):
    """Max delay lines of the last timing analysis in the log"""
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    ends = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not ends:
        return None
    delays = {}
    for line in lines[ends[-1]:]:
        match = MAX_DELAY.match(line)
        if match:
            delays[(match.group(1), match.group(2))] = float(match.group(3))
    return delays


def check_pairs(paths, delays):
    """Longest path of each pair of clocks, against the log and the bound"""
    passed = True
    crossings = [path for path in paths if path["from"] != path["to"]]
    reported = {(path["from"], path["to"]) for path in crossings}
    for pair in sorted(set(delays) - reported):
        print(f"cdc: the log has {pair[0]} -> {pair[1]} but the report does not")
        passed = False

    print(f"{'from':<20} {'to':<20} {'delay':>6} {'bound':>6}  longest path")
    for path in sorted(crossings, key=lambda item: (item["from"], item["to"])):
        launch, capture = domain(path["from"]), domain(path["to"])
        delay = sum(float(segment["delay"]) for segment in path.get("path") or [])
        logged = delays.get((path["from"], path["to"]))
        if logged is not None and abs(logged - delay) > 0.011:
            print(f"cdc: {path['from']} -> {path['to']} is {delay:.2f} ns in the report, "
                  f"{logged:.2f} ns in the log")
            passed = False
        if launch is None or capture is None:
            print(f"cdc: {path['from']} -> {path['to']} has a clock outside the clock plan")
            passed = False
            continue

        # Ports, I/O registers and outputs are timed by the I/O budgets
        if capture == PINS or (launch == PINS and capture != "pixel" and from_pad(path)):
            print(f"{launch:<20} {capture:<20} {delay:>6.2f} {'-':>6}  I/O budget")
            continue
        limit = bound(launch, capture)
        verdict = "" if delay <= limit else "  FAIL, over the bound"
        passed &= not verdict
        print(f"{launch:<20} {capture:<20} {delay:>6.2f} {limit:>6.2f}  {path_end(path)}{verdict}")
    return passed


def path_end(path):
    last = (path.get("path") or [{"to": {"cell": "?", "port": "?"}}])[-1]["to"]
    return f"{last['cell']}.{last['port']}"


def from_pad(path):
    segments = path.get("path") or []
    return bool(segments) and segments[0]["from"]["cell"].endswith("$tr_io")


def check_endpoints(nets):
    """Every cross-domain net endpoint against the crossing table"""
    passed = True
    found = {index: [] for index in range(len(CROSSINGS))}
    failures = []
    pads = inputs = 0
    for net in nets:
        try:
            driver, launch_event, endpoints = net["driver"], net["event"], net["endpoints"]
        except (KeyError, TypeError):
            print(f"cdc: a net of detailed_net_timings lacks its driver, event or endpoints: {net}")
            return False
        for endpoint in endpoints:
            try:
                cell, port, capture_event = endpoint["cell"], endpoint["port"], endpoint["event"]
                delay = endpoint["delay"]
                delay = max(delay) if isinstance(delay, list) else float(delay)
            except (KeyError, TypeError, ValueError):
                print(f"cdc: an endpoint of net {net.get('net')} cannot be read: {endpoint}")
                return False
            if launch_event == capture_event:
                continue
            launch, capture = domain(launch_event), domain(capture_event)
            if launch == capture and launch is not None:
                continue
            place = f"{driver} -> {cell}.{port} (net {net.get('net')})"
            if launch is None or capture is None:
                failures.append(f"{launch_event} -> {capture_event} has a clock outside the clock plan: {place}")
                continue

            # Output pads, and input pads into any clock but pixel, are timed
            # by the I/O budgets
            if capture == PINS or (launch == PINS and capture != "pixel" and driver.endswith("$tr_io")):
                pads += 1
                continue

            kind = synchronizer(cell, port)
            matches = [index for index, row in enumerate(CROSSINGS)
                       if launch in row[1] and capture in row[2] and re.search(row[3], cell)]
            limit = bound(launch, capture)
            if kind is None:
                failures.append(f"{launch} -> {capture} does not end at a synchronizer: {place}")
            elif not matches:
                failures.append(f"{launch} -> {capture} is not in the crossing table: {place}")
            elif delay > limit:
                failures.append(f"{launch} -> {capture} takes {delay:.2f} ns, over {limit:.2f} ns: {place}")
            for index in matches:
                found[index].append(delay)
            inputs += 1

    print(f"{'crossing':<32} {'from':<24} {'to':<24} {'ends':>5} {'worst':>6}")
    for index, (name, launches, captures, _) in enumerate(CROSSINGS):
        delays = found[index]
        worst = f"{max(delays):>6.2f}" if delays else f"{'-':>6}"
        verdict = "" if delays else "  FAIL, listed but not in the report"
        passed &= bool(delays)
        print(f"{name:<32} {','.join(launches):<24.24} {','.join(captures):<24.24} {len(delays):>5} {worst}{verdict}")
    for failure in failures:
        print(f"cdc: {failure}")
    passed &= not failures
    print(f"cdc: {inputs} crossing inputs against {len(CROSSINGS)} table rows, {pads} pad paths left "
          f"to the I/O budgets, {len(failures)} failures")
    return passed


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: cdc_check.py REPORT [LOG]")
        return 2
    report_path = arguments[0]
    log_path = arguments[1] if len(arguments) == 2 else os.path.join(
        os.path.dirname(report_path), "nextpnr.log")
    for path in (report_path, log_path):
        if not os.path.exists(path):
            print(f"cdc: {path} is missing")
            return 1
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        print(f"cdc: {report_path} is not JSON ({error})")
        return 1
    paths = report.get("critical_paths")
    if not isinstance(paths, list) or not paths:
        print("cdc: the report has no critical_paths section")
        return 1
    if any(path.get("from") is None or path.get("to") is None for path in paths):
        print("cdc: a critical path has no from or to clock")
        return 1
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list) or not nets:
        print("cdc: the report has no detailed_net_timings section (nextpnr --detailed-timing-report)")
        return 1
    delays = log_delays(log_path)
    if delays is None:
        print(f"cdc: {log_path} has no timing analysis after routing")
        return 1

    # Check the longest path of each pair, then every synchronizer input
    passed = check_pairs(paths, delays)
    passed &= check_endpoints(nets)
    if not passed:
        print("cdc: FAILED")
        return 1
    print("cdc: every crossing of the table is in the report, and every crossing ends at its "
          "synchronizer within the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
