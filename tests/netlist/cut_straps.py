#!/usr/bin/env python3
"""Copy a DEF without the Metal5 of one supply net inside a window, straps that cross it cut back to its
edges and the net's vias to and from Metal5 in it removed, as a bad input for the IR report's check of
the macro supply pins.

    tests/netlist/cut_straps.py DEF COPY NET X_LOW_UM X_HIGH_UM Y_LOW_UM Y_HIGH_UM
"""
import re
import sys

WIRE = re.compile(r"(\s*)(\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")
VIA = re.compile(r"(\s*)(\+ ROUTED|NEW) (Metal4|Metal5) 0 \+ SHAPE (\S+) \( (\d+) (\d+) \) (\S+)(.*)$")


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__.strip())
    source, copy, net = sys.argv[1], sys.argv[2], sys.argv[3]
    west_um, east_um, low_um, high_um = (float(value) for value in sys.argv[4:8])
    units = None
    inside = False
    lines = []
    shortened = 0
    removed = 0
    for line in open(source):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if re.match(r"\s*- (\S+) ", line):
            inside = line.split()[1] == net
        if not inside or units is None:
            lines.append(line)
            continue
        west, east, low, high = (int(value * units) for value in (west_um, east_um, low_um, high_um))
        text = line.rstrip("\n")
        wire = WIRE.match(text)
        via = VIA.match(text)
        if wire and wire.group(3) == "Metal5" and wire.group(9) in ("*", wire.group(7)):
            start, end, y = int(wire.group(6)), int(wire.group(8)), int(wire.group(7))
            if low <= y <= high and start < east and end > west:
                head = f"{wire.group(1)}{wire.group(2)} Metal5 {wire.group(4)} + SHAPE {wire.group(5)}"
                pieces = [(start, min(end, west)), (max(start, east), end)]
                pieces = [(a, b) for a, b in pieces if b > a]
                if not pieces:
                    lines.append(None if not wire.group(10).strip() else wire.group(10))
                    removed += 1
                    continue
                for number, (a, b) in enumerate(pieces):
                    first = head if number == 0 else head.replace("+ ROUTED", "NEW")
                    ending = wire.group(10) if number == len(pieces) - 1 else ""
                    lines.append(f"{first} ( {a} {y} ) ( {b} {y} ){ending}\n")
                shortened += 1
                continue
        elif via:
            x, y = int(via.group(5)), int(via.group(6))
            if low <= y <= high and west <= x <= east:
                lines.append(None if not via.group(8).strip() else via.group(8))
                removed += 1
                continue
        lines.append(text + "\n")

    # a removed first wire hands '+ ROUTED' on, and a removed last one its ';'
    kept = []
    for line in lines:
        if line is None:
            continue
        if not line.endswith("\n"):
            kept[-1] = kept[-1].rstrip("\n") + line + "\n"
            continue
        kept.append(line)
    for number, line in enumerate(kept):
        if re.match(r"\s*- \S+ .*\+ USE (POWER|GROUND)", line) and number + 1 < len(kept) \
                and re.match(r"\s*NEW ", kept[number + 1]):
            kept[number + 1] = kept[number + 1].replace("NEW ", "+ ROUTED ", 1)
    if shortened == 0:
        sys.exit(f"{source}: no Metal5 strap of {net} reaches x {west_um} to {east_um} um, y {low_um} to {high_um} um")
    open(copy, "w").writelines(kept)
    print(f"{copy}: {shortened} Metal5 straps of {net} cut back to x {west_um} and {east_um} um, {removed} wires and vias "
          "removed")


if __name__ == "__main__":
    main()
