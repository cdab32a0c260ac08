#!/usr/bin/env python3
import argparse
import pathlib
import sys
from collections import defaultdict

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import engine  # noqa: E402
import equalizer  # noqa: E402
import program  # noqa: E402
import schedule  # noqa: E402

ROOT = HERE.parent
COMMAND = "python3 model/workload.py"

# RLS starts two cycles after FINAL ends, once its first words are queued (Segment handover)
HANDOVER_CYCLES = 2
BANKS = 8


def bank_cycles(segment, geometry, role):
    """{bank: set of segment cycles in which the bank is enabled}"""
    used = defaultdict(set)
    for instr in segment:
        for lane, la, rel, cycle, _ in schedule.instruction_events(instr, geometry).banks:
            bank, _ = geometry.bank_row(lane, la, rel, role)
            used[bank].add(instr.start + cycle)
    return used


def spans(cycles):
    runs = []
    for cycle in sorted(cycles):
        if runs and cycle == runs[-1][1] + 1:
            runs[-1][1] = cycle
        else:
            runs.append([cycle, cycle])
    return runs


def summary(lanes=1):
    geometry = engine.Geometry(lanes)
    _, segments, lengths = equalizer.build_program(lanes)
    result = {"lengths": lengths, "symbol_cycles": sum(lengths.values()) + HANDOVER_CYCLES}

    # lane MACs and scalar MACs of one symbol
    macs = {engine.UNIT_SLOT0: 0, engine.UNIT_SLOT1: 0}
    scalar_macs = 0
    for name in program.SEGMENTS:
        for instr in segments[name]:
            if instr.is_vector:
                macs[instr.unit] += instr.issue_cycles * lanes
            elif instr.unit == engine.UNIT_SCALAR and instr.sop in (engine.SOP_MAC, engine.SOP_MUL):
                scalar_macs += instr.issue_cycles
    result["slot_macs"] = macs
    result["scalar_macs"] = scalar_macs

    # bank enables of one symbol for each role, and the cycles of each segment
    enables = {}
    for role in (0, 1):
        count = [0] * BANKS
        cycles = {}
        for name in program.SEGMENTS:
            used = bank_cycles(segments[name], geometry, role)
            cycles[name] = used
            for bank in range(BANKS):
                count[bank] += len(used.get(bank, ()))
        enables[role] = {"count": count, "cycles": cycles}
    result["enables"] = enables
    return result


def bench_file(result):
    # line 0: cycles between symbol beats with the input always valid; lines 1 to 8: enables of
    # banks 0 to 7 in a symbol of role 0; lines 9 to 16: the same for role 1
    lines = [result["symbol_cycles"]]
    for role in (0, 1):
        lines += result["enables"][role]["count"]
    return "".join("%08x\n" % value for value in lines)


def report(result):
    lengths = result["lengths"]
    print("segments: %s; %d cycles a symbol with the handover"
          % (", ".join("%s %d" % item for item in lengths.items()), result["symbol_cycles"]))
    slot0, slot1 = result["slot_macs"][engine.UNIT_SLOT0], result["slot_macs"][engine.UNIT_SLOT1]
    print("lane MACs a symbol: slot 0 %d, slot 1 %d, total %d; scalar unit products %d"
          % (slot0, slot1, slot0 + slot1, result["scalar_macs"]))
    for role in (0, 1):
        enables = result["enables"][role]
        print("role %d bank enables a symbol: %s" % (role, " ".join("%d" % c for c in enables["count"])))
        for name in program.SEGMENTS:
            for bank in range(BANKS):
                runs = spans(enables["cycles"][name].get(bank, ()))
                text = " ".join("%d-%d" % (a, b) if a != b else "%d" % a for a, b in runs)
                print("  role %d %-5s bank %d: %4d cycles  %s" % (role, name, bank, sum(b - a + 1 for a, b in runs), text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", metavar="FILE", help="write the bench's schedule file")
    arguments = parser.parse_args()
    result = summary(1)
    report(result)
    if arguments.write:
        pathlib.Path(arguments.write).write_text(bench_file(result))


if __name__ == "__main__":
    main()
