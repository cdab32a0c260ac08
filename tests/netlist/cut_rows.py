#!/usr/bin/env python3
"""Copy a DEF without the placement rows that start above a height, which shrinks its core area, as a
bad input for the utilization check.

    tests/netlist/cut_rows.py DEF COPY HEIGHT_UM
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    source, copy, height = sys.argv[1], sys.argv[2], float(sys.argv[3])
    units = None
    kept = []
    removed = 0
    for line in open(source):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"ROW \S+ \S+ \S+ (\S+) ", line)
        if match and units and int(match.group(1)) >= height * units:
            removed += 1
            continue
        kept.append(line)
    if removed == 0:
        sys.exit(f"{source}: no row starts at or above {height} um")
    open(copy, "w").writelines(kept)
    print(f"{copy}: {removed} rows at or above {height} um removed")


if __name__ == "__main__":
    main()
