#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by RTL unit, as a reStructuredText table.

    scripts/count_cells.py NETLIST LIBERTY ...

Registers, macros and clock gates keep their instance paths after synthesis and are counted by the path's
prefix. The logic gates lose their names, so each gate is counted with the unit of the nearest register,
macro, clock gate or output port that it feeds, found by a breadth-first walk back from their inputs. A
gate that feeds several units goes to the nearest, and on a tie to the one first in the table.
"""
import collections
import re
import sys

UNITS = [
    (r"u_eq_core\.u_scalar\.u_recip\.", "recip_unit"),
    (r"u_eq_core\.u_scalar\.", "scalar_unit"),
    (r"u_eq_core\.u_lane\.", "mac_lane"),
    (r"u_eq_core\.u_sequencer\.", "sequencer"),
    (r"u_eq_core\.u_regressor\.", "regressor"),
    (r"u_eq_core\.u_bus\.", "lane_bus"),
    (r"u_eq_core\.g_bank\[\d+\]\.", "state_bank x 8"),
    (r"u_eq_core\.", "eq_core"),
    (r"u_config_parser\.u_queue\.", "action_queue"),
    (r"u_config_parser\.", "config_parser"),
    (r"g_branch\[\d+\]\.u_buffer\.", "align_buffer x 4"),
    (r"g_branch\[\d+\]\.u_ingress\.", "branch_ingress x 4"),
    (r"u_align_reader\.", "align_reader"),
    (r"u_out_formatter\.", "out_formatter"),
    (r"u_mbist_ctrl\.", "mbist_ctrl"),
    (r"u_reset_ctrl\.", "reset_ctrl"),
]
PORTS = "output ports"


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    sys.exit(f"instance {name} belongs to no unit of the table")


def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
    return directions


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(2)
    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        high, low, name = declaration.groups()
        if high is None:
            outputs.add(name)
        else:
            outputs.update(f"{name}[{index}]" for index in range(int(low), int(high) + 1))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        instances.append((cell, name.lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", body, re.M)
    return outputs, instances, [(left.strip(), right.strip()) for left, right in assigns]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    directions = read_directions(sys.argv[2:])
    outputs, instances, assigns = read_netlist(sys.argv[1])
    if not instances:
        sys.exit(f"{sys.argv[1]}: no instances")

    driver = {}
    named = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    gates = []
    seeds = []
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in directions:
            sys.exit(f"cell {cell} of {name} is in no Liberty file given")
        pin_directions = directions[cell]
        for pin in pins:
            if pin not in pin_directions:
                sys.exit(f"pin {pin} of {cell} is not in its Liberty")
        if name.startswith("_"):
            gates.append(index)
            for pin, net in pins.items():
                if pin_directions[pin] == "output":
                    driver[net] = index
        else:
            unit = unit_of(name)
            named[unit] += 1
            kind = "registers" if cell.startswith("sg13g2_df") else "macros" if cell.startswith("RM_") else "other"
            kinds[unit][kind] += 1
            for pin, net in pins.items():
                if pin_directions[pin] == "input":
                    seeds.append((net, unit))
    aliases = {left: right for left, right in assigns}
    for port in sorted(outputs):
        seeds.append((aliases.get(port, port), PORTS))

    # nearest sink first, ties in table order
    order = {unit: rank for rank, (_, unit) in enumerate(UNITS)}
    order[PORTS] = len(UNITS)
    seeds.sort(key=lambda seed: order[seed[1]])
    owner = {}
    frontier = seeds
    while frontier:
        following = []
        for net, unit in frontier:
            net = aliases.get(net, net)
            gate = driver.get(net)
            if gate is None or gate in owner:
                continue
            owner[gate] = unit
            cell, _, pins = instances[gate]
            for pin, source in pins.items():
                if directions[cell][pin] == "input":
                    following.append((source, unit))
        frontier = following

    logic = collections.Counter(owner.values())
    unreached = len(gates) - len(owner)
    total = len(instances)
    rows = [["Unit", "Registers", "Logic gates", "Macros, clock gates", "Cells", "Share"]]
    units = [unit for _, unit in UNITS if named[unit] or logic[unit]] + ([PORTS] if logic[PORTS] else [])
    units.sort(key=lambda unit: -(named[unit] + logic[unit]))
    for unit in units:
        cells = named[unit] + logic[unit]
        rows.append([unit, f"{kinds[unit]['registers']:,}", f"{logic[unit]:,}",
                     f"{kinds[unit]['macros'] + kinds[unit]['other']:,}", f"{cells:,}", f"{100 * cells / total:.1f}%"])
    if unreached:
        rows.append(["feeding nothing", "0", f"{unreached:,}", "0", f"{unreached:,}", f"{100 * unreached / total:.1f}%"])
    rows.append(["Total", f"{sum(kind['registers'] for kind in kinds.values()):,}", f"{len(gates):,}",
                 f"{sum(kind['macros'] + kind['other'] for kind in kinds.values()):,}", f"{total:,}", "100.0%"])

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        print(" ".join(cells).rstrip())
        if number == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
