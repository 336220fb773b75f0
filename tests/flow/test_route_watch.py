#!/usr/bin/env python3
"""Route watcher on made-up router2 logs"""

import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WATCH = os.path.join(ROOT, "scripts", "route_watch.py")


def write_log(path, counts, ending=""):
    with open(path, "w") as log:
        log.write("Info: Running main router loop...\n")
        for iteration, count in enumerate(counts, 1):
            overused, overuse = count if isinstance(count, tuple) else (count, count)
            log.write(f"Info:     iter={iteration} wires=1000 overused={overused} overuse={overuse}\n")
        log.write(ending)


def run(counts, ending, patience=15, stand_in_log=None, timeout=30):
    folder = tempfile.mkdtemp()
    log = os.path.join(folder, "nextpnr.log")
    curve = os.path.join(folder, "curve.csv")
    write_log(log, counts, ending)

    # Stand in for nextpnr with a process that carries its --log argument
    stand_in = subprocess.Popen([sys.executable, "-c", "import time; time.sleep(60)",
                                 "nextpnr-ecp5", "--log", stand_in_log or log])
    time.sleep(0.5)
    try:
        result = subprocess.run([sys.executable, WATCH, log, curve, "--patience", str(patience), "--poll", "0.2"],
                                capture_output=True, text=True, timeout=timeout)
        status, text = result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        status, text = None, "time-out"
    try:
        stand_in.wait(timeout=5)
        stopped = True
    except subprocess.TimeoutExpired:
        stopped = False
    stand_in.kill()
    rows = open(curve).read().splitlines()
    return status, text, stopped, len(rows) - 1


def main():
    failures = 0

    # Stall: fewest at iteration 3, then 15 iterations without a new one
    print("route_watch: stalled router")
    status, text, killed, rows = run([900, 500, 100] + [150] * 15, "")
    ok = status == 2 and killed and rows == 18 and "after iteration 3" in text
    print(f"  {'pass' if ok else 'FAIL'}: exit {status}, stopped {killed}, {rows} curve rows")
    failures += not ok

    # One iteration short of the patience must not stop it
    print("route_watch: fourteen iterations without a new minimum, then routed")
    status, text, killed, rows = run([900, 500, 100] + [150] * 14 + [0], "Info: Routing complete.\n")
    ok = status == 0 and not killed and rows == 18 and "fewest overused 0" in text
    print(f"  {'pass' if ok else 'FAIL'}: exit {status}, {rows} curve rows")
    failures += not ok

    # Total overuse still falling while the count of wires holds
    print("route_watch: overused wires hold while the total overuse falls")
    counts = [(900, 900), (500, 520), (100, 140)] + [(150, 130 - k) for k in range(15)]
    status, text, killed, rows = run(counts, "", timeout=5)
    ok = status is None and not killed and rows == 18
    print(f"  {'pass' if ok else 'FAIL'}: {'still watching' if status is None else f'exit {status}'}, "
          f"stopped {killed}")
    failures += not ok

    # A stall with no process to stop must fail, not pass
    print("route_watch: stalled router with no nextpnr process on the log")
    status, text, killed, rows = run([900, 500, 100] + [150] * 15, "", stand_in_log="build/elsewhere.log")
    ok = status == 3 and "FAILED" in text
    print(f"  {'pass' if ok else 'FAIL'}: exit {status}")
    failures += not ok

    print(f"route_watch: {4 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
