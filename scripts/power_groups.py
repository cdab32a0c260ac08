#!/usr/bin/env python3
"""Power of each unit's registers and of the clock network under them, from scripts/power_groups.tcl.

    scripts/power_groups.py TABLE [TABLE ...]

Each TABLE is the cell power table that power_groups.tcl wrote, with its .clock file beside it. A clock
buffer or gate is shared out over the units by the registers and macro clock pins that it drives.
"""
import collections
import csv
import re
import sys

UNITS = [
    ("u_eq_core.u_scalar.", "scalar unit and reciprocal"),
    ("u_eq_core.u_sequencer.", "sequencer"),
    ("u_eq_core.u_lane.", "MAC lane"),
    ("u_eq_core.u_bus.", "lane operand bus"),
    ("u_eq_core.u_regressor.", "regressor"),
    ("u_eq_core.g_bank[", "state banks"),
    ("u_config_parser.", "configuration parser and action queue"),
    ("g_branch[", "branch ingress and alignment buffers"),
    ("u_align_reader.", "alignment reader"),
    ("u_out_formatter.", "output formatter"),
    ("u_mbist_ctrl.", "memory BIST"),
]


def unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return "reset and core control"


def is_register(master):
    return re.match(r"sg13g2_s?dfrbp", master) is not None


def read(path):
    power, masters = {}, {}
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows) != ["instance", "master", "power_w"]:
            sys.exit(f"{path}: not a cell power table")
        for name, master, watts in rows:
            power[name], masters[name] = float(watts), master
    children = collections.defaultdict(list)
    with open(path + ".clock") as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows) != ["driver", "sink", "pin"]:
            sys.exit(f"{path}.clock: not a clock network table")
        for driver, sink, pin in rows:
            children[driver].append(sink)
    return power, masters, children


def report(path):
    power, masters, children = read(path)
    registers = collections.Counter()
    register_power = collections.Counter()
    gated = collections.Counter()
    gates = collections.Counter()
    clock_power = collections.Counter()
    sinks = {}

    # registers and macros under each clock driver, by unit
    def under(driver, behind_gate):
        if driver in sinks:
            return sinks[driver]
        found = collections.Counter()
        for sink in children.get(driver, []):
            master = masters.get(sink, "")
            if sink in children:
                found += under(sink, behind_gate or master.startswith("sg13g2_slgcp"))
            else:
                found[unit(sink)] += 1
                if is_register(master) and behind_gate:
                    gated[unit(sink)] += 1
        sinks[driver] = found
        return found

    under("clk", False)
    if not sinks["clk"]:
        sys.exit(f"{path}: the clock reaches no register")
    for driver, found in sinks.items():
        if driver == "clk":
            continue
        if masters[driver].startswith("sg13g2_slgcp"):
            gates[unit(driver)] += 1
        total = sum(found.values())
        for label, count in found.items():
            clock_power[label] += power[driver] * count / total
    for name, master in masters.items():
        if is_register(master):
            registers[unit(name)] += 1
            register_power[unit(name)] += power[name]

    # registers behind each gate and the gate's enable duty
    duties = {}
    with open(path + ".gates") as table:
        rows = csv.reader(table, delimiter="\t")
        if next(rows) != ["gate", "enable_duty"]:
            sys.exit(f"{path}.gates: not a clock gate table")
        for gate, duty in rows:
            duties[gate] = float(duty)
    for gate in duties:
        if gate not in sinks:
            sys.exit(f"{path}.gates: {gate} is not in the clock network")

    print(f"{path}: total {sum(power.values()) * 1e3:.2f} mW, registers {sum(register_power.values()) * 1e3:.2f} mW, "
          f"clock network {sum(clock_power.values()) * 1e3:.2f} mW")
    print(f"{'unit':40s} {'registers':>9s} {'gated':>6s} {'gates':>5s} {'reg mW':>7s} {'clock mW':>8s} {'sum mW':>7s}")
    labels = sorted(set(registers) | set(clock_power), key=lambda label: -(register_power[label] + clock_power[label]))
    for label in labels:
        print(f"{label:40s} {registers[label]:9d} {gated[label]:6d} {gates[label]:5d} {register_power[label] * 1e3:7.2f} "
              f"{clock_power[label] * 1e3:8.2f} {(register_power[label] + clock_power[label]) * 1e3:7.2f}")

    print(f"{'clock gate':70s} {'registers':>9s} {'duty':>6s}")
    for gate in sorted(duties, key=lambda name: (unit(name), name)):
        registers_behind = sum(sinks[gate].values())
        print(f"{gate:70s} {registers_behind:9d} {duties[gate]:6.3f}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: scripts/power_groups.py TABLE [TABLE ...]")
    for argument in sys.argv[1:]:
        report(argument)
