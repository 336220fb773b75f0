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


def routed_ending(paths):
    """What nextpnr prints after router2 has routed: router1's legality pass, then the
    critical path of each clock and the slack histogram"""
    text = ["Info: Router2 time 48.62s", "Info: Running router1 to check that route is legal...", "",
            "Info: Routing..", "Info: Setting up routing queue.", "Info: Routing 0 arcs.",
            "Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |",
            "Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|",
            "Info:          0 |        0          0 |    0     0 |         0|       0.00       0.00|",
            "Info: Routing complete.", "Info: Router1 time 0.00s", "Info: Checksum: 0x5e1f0c27", ""]
    for clock in ("pixel_clock", "label_clock", "memory_clock"):
        text.append(f"Info: Critical path report for clock '$glbnet${clock}' (posedge -> posedge):")
        text.append("Info: curr total")
        total = 0.52
        text.append(f"Info:  0.52  0.52  Source {clock}_stage_TRELLIS_FF_Q.Q")
        for step in range(paths):
            total += 0.87 + 0.01 * step
            text.append(f"Info:  0.61  {total - 0.26:.2f}    Net {clock}_net[{step}] budget 0.41 ns "
                        f"({20 + step},{30 + step % 7}) -> ({21 + step},{30 + step % 7})")
            text.append(f"Info:                Sink {clock}_lut_{step}_SLICE.A0")
            text.append(f"Info:  0.26  {total:.2f}  Source {clock}_lut_{step}_SLICE.F0")
        text.append(f"Info: {total / 3:.1f} ns logic, {2 * total / 3:.1f} ns routing")
        text.append("")
    for clock, frequency, target in (("pixel_clock", 104.2, 100), ("label_clock", 81.7, 75),
                                     ("memory_clock", 131.9, 125)):
        text.append(f"Info: Max frequency for clock '$glbnet${clock}': {frequency:.2f} MHz "
                    f"(PASS at {target:.2f} MHz)")
    text += ["", "Info: Max delay <async>                       -> posedge $glbnet$memory_clock: 3.81 ns",
             "Info: Max delay posedge $glbnet$pixel_clock -> posedge $glbnet$memory_clock: 6.02 ns", "",
             "Info: Slack histogram:", "Info:  legend: * represents 8 endpoint(s)",
             "Info:          + represents [1,8) endpoint(s)"]
    for bucket in range(40):
        low = 250 + 230 * bucket
        text.append(f"Info: [{low:6d}, {low + 230:6d}) |{'*' * (bucket % 13)}+")
    return "\n".join(text) + "\n"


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

    # Routed, with the report after the marker and nextpnr gone. The time-out of 150 s lets a
    # watcher that misses the marker reach its own 120 s give-up, so its exit status is shown.
    print("route_watch: routed log with the timing report, no nextpnr process left")
    ending = routed_ending(40)
    status, text, killed, rows = run([900, 500, 100, 40, 0], ending, stand_in_log="build/elsewhere.log",
                                     timeout=150)
    ok = status == 0 and rows == 5 and "fewest overused 0" in text
    print(f"  {'pass' if ok else 'FAIL'}: exit {status}, {ending.count(chr(10))} lines after the last iteration, "
          f"{text.strip() or 'no output'}")
    failures += not ok

    # Routed, the report still being written and nextpnr alive
    print("route_watch: routed log with the timing report, nextpnr still running")
    status, text, killed, rows = run([900, 500, 100, 40, 0], ending)
    ok = status == 0 and not killed and rows == 5
    print(f"  {'pass' if ok else 'FAIL'}: {'still watching' if status is None else f'exit {status}'}, "
          f"stopped {killed}")
    failures += not ok

    print(f"route_watch: {6 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
