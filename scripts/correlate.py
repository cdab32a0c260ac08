#!/usr/bin/env python3
"""Endpoint slack of the flow's timer against sign-off's, on the same routed database.

    scripts/correlate.py FLOW_DIR SIGNOFF_TIMING_DIR [COUNT]

FLOW_DIR holds MODE.CORNER.SIDE.end from flow/correlate.tcl; SIGNOFF_TIMING_DIR is sign-off's timing folder,
with MODE/CORNER/sta.tsv. For the COUNT (default 200) worst endpoints of each mode, corner and side at
sign-off, the flow's slack at the same endpoint is compared.
"""
import os
import re
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture", "mbist")
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def flow_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip()
            match = END_LINE.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
                slack = float(match.group(4))
                slacks[pin] = min(slack, slacks.get(pin, slack))
            elif line and not re.match(r"^(max_delay|min_delay|Endpoint|-+$|\s+Required|\s+Delay|No paths|\[INFO |\[WARNING )", line):
                sys.exit(f"{path}: unread line '{line}'")
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                pin, slack = fields[5], float(fields[4])
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"{path}: no {side} slack")
    return slacks


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scripts/correlate.py FLOW_DIR SIGNOFF_TIMING_DIR [COUNT]")
    flow_dir, signoff_dir = sys.argv[1:3]
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 200
    print(f"{'mode':8s} {'corner':6s} {'side':5s} {'ends':>5s} {'found':>5s} {'worst so':>8s} {'worst flow':>10s} "
          f"{'mean diff':>9s} {'max diff':>8s} {'min diff':>8s}")
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            for side in ("max", "min"):
                signoff = signoff_slacks(os.path.join(signoff_dir, mode, corner_name, "sta.tsv"), side)
                flow = flow_slacks(os.path.join(flow_dir, f"{mode}.{corner}.{side}.end"))
                worst = sorted(signoff, key=signoff.get)[:count]
                pairs = [(flow[pin] - signoff[pin]) for pin in worst if pin in flow]
                if not pairs:
                    sys.exit(f"{mode} {corner} {side}: none of the worst endpoints is in the flow's report")
                print(f"{mode:8s} {corner:6s} {side:5s} {len(worst):5d} {len(pairs):5d} {signoff[worst[0]]:8.3f} "
                      f"{min(flow.values()):10.3f} {statistics.mean(pairs):9.3f} {max(pairs):8.3f} {min(pairs):8.3f}")


if __name__ == "__main__":
    main()
