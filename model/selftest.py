#!/usr/bin/env python3
import copy
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import check_ftf  # noqa: E402
import engine  # noqa: E402
import equalizer  # noqa: E402
import gen_program  # noqa: E402
import program  # noqa: E402
import schedule  # noqa: E402
from engine import Geometry  # noqa: E402

LIMIT = 740


def main():
    failures = []
    geometry = Geometry(2)
    plan, segments, lengths = equalizer.build_program(2)

    # schedule rules on the generated program
    for name in program.SEGMENTS:
        errors, length = schedule.check(segments[name], geometry)
        print("schedule %-5s %4d cycles, %d instructions, %d violations"
              % (name, length, len(segments[name]) + 1, len(errors)))
        if errors:
            failures.append("%s: %s" % (name, errors[0]))
    total = sum(lengths.values())
    print("schedule total %d cycles (limit %d)" % (total, LIMIT))
    if total > LIMIT:
        failures.append("schedule total %d exceeds %d" % (total, LIMIT))

    # the checker must reject a program with one start moved a cycle early
    broken = copy.deepcopy(segments["RLS"])
    target = next(i for i, instr in enumerate(broken) if instr.label.startswith("gain"))
    broken[target].start -= 1
    errors, _ = schedule.check(broken, geometry)
    print("checker on a moved instruction: %d violations" % len(errors))
    if not errors:
        failures.append("checker accepted a broken schedule")

    # the checker must reject a segment with more words than the sequencer can index
    crowded = copy.deepcopy(segments["RLS"])
    while len(crowded) + 1 <= schedule.MAX_WORDS:
        crowded.append(engine.Instr(unit=engine.UNIT_CONTROL, cop=engine.COP_NOP, start=crowded[-1].start,
                                    label="spare"))
    errors, _ = schedule.check(crowded, geometry)
    print("checker on %d words: %d violations" % (len(crowded) + 1, len(errors)))
    if not any("words" in error for error in errors):
        failures.append("checker accepted a segment of %d words" % (len(crowded) + 1))

    # the checker must reject words that the fetch cannot queue in time
    crowded = [engine.Instr(unit=engine.UNIT_SCALAR, sop=engine.SOP_REAL, n=1, sa=20 + i, sd=20 + i, start=30 + i,
                            label="real %d" % i) for i in range(3)]
    crowded += [engine.Instr(unit=slot, no=1, nk=1, opa=engine.OPA_ONE, b=engine.Stream(600 + 2 * slot, rel=1),
                             start=32, label="row") for slot in (0, 1)]
    errors = schedule.late_words(crowded, first_fetch=28)
    print("checker on late words: %d violations" % len(errors))
    if not errors:
        failures.append("checker accepted words that reach their queue late")

    # generated files are current
    root = HERE.parent
    expected = {
        root / "rtl" / "seq_program.sv": gen_program.program_text(segments, lengths),
        root / "rtl" / "state_defaults.sv": gen_program.defaults_text(plan),
    }
    for path, text in expected.items():
        current = path.read_text() if path.exists() else ""
        state = "current" if current == text else "STALE"
        print("%s %s" % (path.relative_to(root), state))
        if current != text:
            failures.append("%s is stale" % path.name)

    if check_ftf.main() != 0:
        failures.append("FTF check")

    for failure in failures:
        print("FAIL " + failure)
    print("MODEL SELFTEST %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
