#!/usr/bin/env python3
"""Check that every promoted clock got a global network"""

import re
import sys


def main(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        print(f"global check: cannot read {log_path}: {error}")
        return 1

    # Every net that nextpnr promotes must be routed on a global network
    promoted = re.findall(r"promoting clock net (\S+) to global network", text)
    routed = dict(re.findall(r"routing clock net (\S+) using global (\d+)", text))
    routed = {name.replace("$glbnet$", "", 1): network for name, network in routed.items()}
    if "Routing globals..." not in text:
        print("global check: the log has no global routing")
        return 1
    if not promoted:
        print("global check: the log names no promoted clock")
        return 1

    missing = [name for name in promoted if name not in routed]
    for name in promoted:
        state = f"global {routed[name]}" if name in routed else "NO global network, left unrouted"
        print(f"global check: {name}: {state}")
    print(f"global check: {len(promoted) - len(missing)} of {len(promoted)} promoted clocks on a global network")
    return 1 if missing else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: global_check.py NEXTPNR_LOG")
    sys.exit(main(sys.argv[1]))
