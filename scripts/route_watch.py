#!/usr/bin/env python3
"""Stop router2 once it has gone a given number of iterations without a new
fewest count of overused wires or of total overuse, and write the overuse curve.

Usage: route_watch.py <nextpnr.log> <curve.csv> [--patience N] [--poll S]

The nextpnr process writing the log is found by its --log argument. The
watcher ends when the log says that routing ended, when the process is gone,
or after stopping it.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ITER = re.compile(r"^Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")


def find_process(log):
    result = subprocess.run(["pgrep", "-f", f"nextpnr-ecp5 .*--log {re.escape(log)}"],
                            capture_output=True, text=True)
    pids = [int(pid) for pid in result.stdout.split()]
    return pids[0] if pids else None


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("curve")
    parser.add_argument("--patience", type=int, default=15)
    parser.add_argument("--poll", type=float, default=20.0)
    args = parser.parse_args(argv)
    log = os.path.abspath(args.log)
    seen = 0
    best = None
    best_overuse = None
    best_iteration = 0
    started = time.time()
    while True:
        lines = open(log, errors="replace").read().splitlines() if os.path.exists(log) else []
        rows = [ITER.match(line) for line in lines]
        rows = [row for row in rows if row]
        with open(args.curve, "w") as curve:
            curve.write("iteration,wires,overused,overuse\n")
            for row in rows:
                curve.write(",".join(row.groups()) + "\n")
        for row in rows[seen:]:
            iteration, overused, overuse = int(row.group(1)), int(row.group(3)), int(row.group(4))
            if best is None or overused < best:
                best, best_iteration = overused, iteration
            if best_overuse is None or overuse < best_overuse:
                best_overuse, best_iteration = overuse, iteration
        seen = len(rows)

        # Judge the end on every line after the last iteration, because
        # nextpnr prints its timing report after the end of routing
        last_row = max((index for index, line in enumerate(lines) if ITER.match(line)), default=-1)
        text = "\n".join(lines[last_row + 1:])
        if "Router2 time" in text or "Routing complete" in text or "ERROR" in text:
            print(f"route_watch: routing ended, fewest overused {best} at iteration {best_iteration}")
            return 0
        pid = find_process(log)
        if rows and int(rows[-1].group(1)) - best_iteration >= args.patience:
            if pid is None:
                print(f"route_watch: {args.patience} iterations without a new minimum, but no nextpnr "
                      f"process writes {log}, FAILED")
                return 3
            print(f"route_watch: {args.patience} iterations without a new minimum after iteration "
                  f"{best_iteration} ({best} overused wires), stopping process {pid}")
            os.kill(pid, signal.SIGTERM)
            return 2
        if pid is None and time.time() - started > 120:
            print(f"route_watch: no nextpnr process writes {log}, fewest overused {best}")
            return 1
        time.sleep(args.poll)


if __name__ == "__main__":
    sys.exit(main())
