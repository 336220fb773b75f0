#!/usr/bin/env python3
"""CI stages side by side"""

import argparse
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("stages", nargs="+", help="make targets, with '+' joining targets that run in turn")
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)
    make = os.environ.get("MAKE", "make")

    # Start the stages in the order given, at most --jobs at a time
    waiting = list(arguments.stages)
    running = {}
    results = []
    started_all = time.monotonic()
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            stage = waiting.pop(0)
            log = os.path.join(arguments.logs, stage.replace("+", "_") + ".log")
            handle = open(log, "w")
            process = subprocess.Popen([make, "--no-print-directory"] + stage.split("+"),
                                       stdout=handle, stderr=subprocess.STDOUT)
            running[process.pid] = (stage, process, handle, log, time.monotonic())
            print(f"[ci] {stage}: started", flush=True)

        # Show each stage's whole output once it ends
        time.sleep(1)
        for pid, (stage, process, handle, log, started) in list(running.items()):
            code = process.poll()
            if code is None:
                continue
            del running[pid]
            handle.close()
            seconds = time.monotonic() - started
            with open(log, errors="replace") as output:
                sys.stdout.write(output.read())
            verdict = "passed" if code == 0 else f"FAILED with exit code {code}"
            print(f"[ci] {stage}: {verdict} in {seconds:.0f} s, log {log}", flush=True)
            results.append((stage, code, seconds))

    # Summarise
    print(f"[ci] {len(results)} stages in {time.monotonic() - started_all:.0f} s of wall time")
    for stage, code, seconds in results:
        print(f"[ci]   {stage:24s} {seconds:6.0f} s  {'passed' if code == 0 else 'FAILED'}")
    failed = [stage for stage, code, _ in results if code != 0]
    if failed:
        print(f"[ci] failed: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
