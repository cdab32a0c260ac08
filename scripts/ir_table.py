#!/usr/bin/env python3
"""Tabulate two IR reports side by side, as reStructuredText, each run named by its folder.

    scripts/ir_table.py BEFORE_DIR AFTER_DIR
"""
import csv
import os
import sys


def read(folder):
    try:
        rails = {row["rail"]: row for row in csv.DictReader(open(f"{folder}/ir_summary.csv"))}
        spots = list(csv.DictReader(open(f"{folder}/ir_hot_spots.csv")))
    except OSError as error:
        sys.exit(f"no IR report in {folder}: {error}")
    if set(rails) != {"VDD", "VSS"}:
        sys.exit(f"{folder}/ir_summary.csv does not hold both rails")
    return rails, spots


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    runs = [(os.path.basename(os.path.normpath(folder)), read(folder)) for folder in sys.argv[1:]]

    rows = [["Rail", "Run", "Power mW", "Worst mV", "At 1.25 mV", "Worst at (um)", "Hot spots"]]
    for rail in ("VDD", "VSS"):
        for name, (rails, spots) in runs:
            row = rails[rail]
            rows.append([rail, name, row["power_mw"], row["worst_mv"], row["worst_mv_at_1.25"],
                         f"{row['x_um']}, {row['y_um']}", row["hot_spots"]])
    print(table(rows))
    print()

    rows = [["Rail", "Run", "Spot", "Drop mV", "At 1.25 mV", "At (um)", "Cell"]]
    for rail in ("VDD", "VSS"):
        for name, (rails, spots) in runs:
            found = [spot for spot in spots if spot["rail"] == rail]
            for spot in found:
                rows.append([rail, name, spot["spot"], spot["drop_mv"], spot["drop_mv_at_1.25"],
                             f"{spot['x_um']}, {spot['y_um']}", spot["instance"]])
            if not found:
                rows.append([rail, name, "none", "", "", "", ""])
    print(table(rows))


if __name__ == "__main__":
    main()
