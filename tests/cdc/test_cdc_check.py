#!/usr/bin/env python3
"""Crossing check against a hand-made routed report and broken copies of it"""

import copy
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "cdc")
CHECK = os.path.join(ROOT, "scripts", "cdc_check.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from cdc_check import CROSSINGS  # noqa: E402


def load():
    with open(os.path.join(CASES, "routed_report_excerpt.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(CASES, "routed_log_excerpt.txt")) as handle:
        log = handle.read()
    return report, log


def net_to(report, fragment):
    for net in report["detailed_net_timings"]:
        if fragment in net["endpoints"][0]["cell"]:
            return net
    raise KeyError(fragment)


def drop_line_number(report, log):
    report["detailed_net_timings"].remove(net_to(report, "line_transfer.value_sync"))
    return report, log


def plain_register(report, log):
    net = copy.deepcopy(net_to(report, "line_transfer.value_sync"))
    net["endpoints"][0]["cell"] = "host.record_stream.line_now_TRELLIS_FF_Q_3"
    report["detailed_net_timings"].append(net)
    return report, log


def reset_at_plain_register(report, log):
    net = copy.deepcopy(net_to(report, "clocks.label_reset"))
    net["endpoints"][0]["cell"] = "label.merger.state_TRELLIS_FF_Q_1"
    report["detailed_net_timings"].append(net)
    return report, log


def unlisted_synchronizer(report, log):
    net = copy.deepcopy(net_to(report, "line_transfer.value_sync"))
    net["endpoints"][0]["cell"] = "host.line_sync.first_TRELLIS_FF_Q_3"
    report["detailed_net_timings"].append(net)
    return report, log


def over_source_period(report, log):
    # 9 ns is inside the 10 ns pixel period but over the 8 ns memory period
    net_to(report, "writer.g_cross[2].fifo.read_gray_sync")["endpoints"][0]["delay"] = [8.9, 9.0]
    return report, log


def unknown_clock(report, log):
    net_to(report, "record_fifo.write_gray_sync")["event"] = "posedge $glbnet$spare_clock"
    return report, log


def no_detail(report, log):
    del report["detailed_net_timings"]
    return report, log


def unreadable_endpoint(report, log):
    del net_to(report, "run_fifo.write_gray_sync")["endpoints"][0]["event"]
    return report, log


def not_routed(report, log):
    return report, log.replace("Info: Routing complete.\n", "")


def pair_only_in_log(report, log):
    line = "Info: Max delay posedge $glbnet$label_clock    -> posedge $glbnet$memory_clock: 3.84 ns\n"
    return report, log.replace("Info: Program finished", line + "Info: Program finished")


def long_pair(report, log):
    report["critical_paths"][1]["path"][1]["delay"] = 8.5
    return report, log.replace("4.85 ns", "8.96 ns")


# Each broken copy and the words its failure must give
BROKEN = [
    (drop_line_number, "listed but not in the report"),
    (plain_register, "does not end at a synchronizer"),
    (reset_at_plain_register, "does not end at a synchronizer"),
    (unlisted_synchronizer, "is not in the crossing table"),
    (over_source_period, "over 8.00 ns"),
    (unknown_clock, "outside the clock plan"),
    (no_detail, "no detailed_net_timings section"),
    (unreadable_endpoint, "cannot be read"),
    (not_routed, "no timing analysis after routing"),
    (pair_only_in_log, "but the report does not"),
    (long_pair, "over the bound"),
]


def run(report, log, folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    with open(report_path, "w") as handle:
        json.dump(report, handle)
    with open(log_path, "w") as handle:
        handle.write(log)
    result = subprocess.run([sys.executable, CHECK, report_path, log_path], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def plan_rows():
    """Crossing names in the first column of the clock plan's crossing table"""
    with open(os.path.join(ROOT, "doc", "clock_plan.rst")) as handle:
        text = handle.read()
    section = text.split("Clock domain crossings\n----------------------\n", 1)
    if len(section) != 2:
        return None
    table = re.search(r"\n(=+ .*?\n)(.*?)\n(=+ [= ]*)\n(.*?)\n=+ [= ]*\n", section[1], re.S)
    if table is None:
        return None
    width = len(table.group(3).split(" ")[0])
    return {line[:width].strip() for line in table.group(4).splitlines() if line[:width].strip()}


def main():
    passed = failed = 0

    def judge(name, good, detail=""):
        nonlocal passed, failed
        passed += good
        failed += not good
        print(f"[cdc] {'PASS' if good else 'FAIL'} {name}")
        if not good and detail:
            print("\n".join("    " + line for line in detail.strip().splitlines()[-8:]))

    # Check the table of the script against the clock plan
    rows = plan_rows()
    names = {row[0] for row in CROSSINGS}
    judge("the clock plan has a crossing table", rows is not None)
    if rows is not None:
        judge("every crossing of the script is in the clock plan", names <= rows, f"missing {names - rows}")
        judge("every crossing of the clock plan is in the script", rows <= names, f"missing {rows - names}")

    with tempfile.TemporaryDirectory() as folder:
        report, log = load()
        status, output = run(report, log, folder)
        judge("the hand-made report passes", status == 0, output)
        for breaker, words in BROKEN:
            name = breaker.__name__.replace("_", " ")
            status, output = run(*breaker(*load()), folder)
            print(f"[cdc] {name}: exit {status}")
            judge(f"{name} fails the check with '{words}'", status == 1 and words in output, output)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
