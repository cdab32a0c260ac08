#!/usr/bin/env python3
"""Write the manifest of a hand-off folder and hold it to the sign-off run that it comes from.

    scripts/handoff_manifest.py HANDOFF_DIR SIGNOFF_REPORT RUN_NAME SIGNED_FILE...

Fails when a view is missing or empty, when a timing summary cannot be read, or when a signed file (the
routed layout, its GDS and the synthesized netlist, by their paths from the repository root) differs
from the file that the sign-off run read.
"""
import hashlib
import json
import os
import subprocess
import sys

TOP = "sahand_eq"
MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "typ", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SUMMARY_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_failing", "hold_failing",
                "recovery_failing", "removal_failing", "slew_failing", "capacitance_failing", "fanout_failing")

VIEWS = [
    (f"{TOP}.gds", "layout, standard cells and macros merged"),
    (f"{TOP}.lef", "abstract"),
    (f"{TOP}.v", "routed netlist without fill cells"),
    (f"{TOP}.slow.lib", "timing model, functional mode, slow corner"),
    (f"{TOP}.fast.lib", "timing model, functional mode, fast corner"),
]
VIEWS += [(f"{TOP}.{corner}.spef", f"parasitics, {corner} corner") for corner in CORNERS]
VIEWS += [(f"{TOP}.{mode}.sdc", f"constraints of mode {mode}, as the timer read them") for mode in MODES]
VIEWS += [(f"timing/{mode}.{corner}.rpt", f"timing, mode {mode}, {corner} corner")
          for mode in MODES for corner in CORNERS]
VIEWS += [
    ("ir/ir_report.txt", "IR drop per rail with hot spots, power-virus workload"),
    ("ir/ir_summary.csv", "IR drop per rail"),
    ("ir/ir_hot_spots.csv", "IR hot spots"),
    ("ir/VDD.voltage.csv", "VDD voltage at every grid node"),
    ("ir/VSS.voltage.csv", "VSS voltage at every grid node"),
    ("sim/scan/scan.log", "scan shift simulation of the netlist"),
    ("sim/mbist/good.log", "memory BIST simulation of the netlist"),
    ("sim/mbist/fault.log", "memory BIST simulation with a stuck-at bit in state bank 5"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def summary(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] in SUMMARY_KEYS:
                figures[words[0]] = float(words[1])
    missing = [key for key in SUMMARY_KEYS if key not in figures]
    if missing:
        sys.exit(f"{path}: no {', '.join(missing)} in its summary")
    return figures


def slack(value):
    return "none" if value is None else f"{value:.3f}"


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    handoff, report_path, run = sys.argv[1:4]
    signed_files = sys.argv[4:]

    errors = []
    for name, _ in VIEWS:
        path = os.path.join(handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            errors.append(f"{path}: missing or empty")
    if errors:
        sys.exit("\n".join(errors))

    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        sys.exit(f"no sign-off report at {report_path}: {error}")
    signed = report.get("inputs", {})
    for path in signed_files:
        if path not in signed:
            errors.append(f"{report_path}: the sign-off run did not read {path}")
        elif digest(path) != signed[path]:
            errors.append(f"{path} differs from the file that sign-off run {run} read")
    if errors:
        sys.exit("\n".join(errors))

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [
        f"Hand-off of {TOP}",
        f"commit {commit}{' with uncommitted changes' if changed else ''}",
        f"sign-off run {run}, verdict {report.get('verdict')}, signoff {report.get('version')}, report {report_path}",
    ]
    for path in signed_files:
        lines.append(f"  {path} sha256 {signed[path]}, as sign-off read it")

    lines += ["", "Timing, this folder against the sign-off run (ns)",
              f"{'mode':8} {'corner':6} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9} {'failing':>8}"]
    figures = report.get("figures", {})
    for mode in MODES:
        for corner in CORNERS:
            own = summary(os.path.join(handoff, f"timing/{mode}.{corner}.rpt"))
            suffix = f"{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            setup = figures.get(f"setup_slack_{suffix}")
            hold = figures.get(f"hold_slack_{suffix}")
            failing = sum(int(own[key]) for key in SUMMARY_KEYS if key.endswith("_failing"))
            lines.append(f"{mode:8} {corner:6} {own['setup_wns']:8.3f} {slack(setup):>9} "
                         f"{own['hold_wns']:8.3f} {slack(hold):>9} {failing:8d}")

    lines += ["", f"{'file':32} {'bytes':>11}  sha256  content"]
    for name, content in VIEWS:
        path = os.path.join(handoff, name)
        lines.append(f"{name:32} {os.path.getsize(path):11d}  {digest(path)}  {content}")

    with open(os.path.join(handoff, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3 + len(signed_files) + 3 + len(MODES) * len(CORNERS)]))


if __name__ == "__main__":
    main()
