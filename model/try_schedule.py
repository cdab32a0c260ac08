#!/usr/bin/env python3
import json
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import program  # noqa: E402
import schedule  # noqa: E402
from engine import UNIT_SCALAR, Geometry  # noqa: E402


def build(choices):
    plan = program.Plan(**choices)
    geometry = Geometry(2)
    segments = program.segments(2, plan)
    lengths = {}
    for name in program.SEGMENTS:
        lengths[name] = schedule.Scheduler(geometry, program.bias(plan)).run(segments[name])
        segments[name] = schedule.merge_rows(segments[name])
    return plan, segments, lengths


def main():
    choices = json.loads(sys.argv[1]) if len(sys.argv) > 1 else {}
    plan, segments, lengths = build(choices)
    geometry = Geometry(2)
    for name in program.SEGMENTS:
        errors, length = schedule.check(segments[name], geometry)
        print("%s %d cycles, %d words, %d violations" % (name, length, len(segments[name]) + 1, len(errors)))
        for error in errors[:5]:
            print("  " + error)
    for instr in segments["RLS"]:
        unit = "scalar" if instr.unit == UNIT_SCALAR else "slot%d" % instr.unit
        print("%4d %4d  %-6s %s" % (instr.start, instr.start + instr.issue_cycles, unit, instr.label))
    print("total %d" % sum(lengths.values()))


if __name__ == "__main__":
    main()
