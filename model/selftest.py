#!/usr/bin/env python3
import copy
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import numpy as np  # noqa: E402

import check_ftf  # noqa: E402
import engine  # noqa: E402
import equalizer  # noqa: E402
import gen_program  # noqa: E402
import onelane  # noqa: E402
import program  # noqa: E402
import schedule  # noqa: E402
import training  # noqa: E402
from engine import Geometry  # noqa: E402

TWO_LANE_PLAN = 740
ONE_LANE_LIMIT = 1400


def engine_beats(lanes, built, symbols=40, seed=7):
    rng = np.random.default_rng(seed)
    engine_model = equalizer.Engine(lanes, built=built)
    beats = []
    for _ in range(symbols):
        values = np.clip(np.round(rng.normal(0, 0.25 * 32768, size=(4, 2, 2))), -32768, 32767).astype(int)
        samples = [tuple((int(values[b, s, 0]), int(values[b, s, 1])) for s in range(2)) for b in range(4)]
        beats.append(engine_model.symbol(samples))
    return beats


def one_lane_checks(failures, two_built):
    geometry = Geometry(1)
    plan, segments, lengths = equalizer.build_program(1)
    root = HERE.parent

    # schedule rules at the one-lane geometry
    for name in program.SEGMENTS:
        errors, length = schedule.check(segments[name], geometry)
        print("one lane schedule %-5s %4d cycles, %d instructions, %d violations"
              % (name, length, len(segments[name]) + 1, len(errors)))
        if errors:
            failures.append("one lane %s: %s" % (name, errors[0]))
    total = sum(lengths.values())
    print("one lane schedule total %d cycles (limit %d, slot 1536)" % (total, ONE_LANE_LIMIT))
    if total > ONE_LANE_LIMIT:
        failures.append("one-lane schedule total %d exceeds %d" % (total, ONE_LANE_LIMIT))

    # the RTL holds the one-lane program
    expected = {
        root / "rtl" / "seq_program.sv": gen_program.program_text(segments, lengths, 1),
        root / "rtl" / "state_defaults.sv": gen_program.defaults_text(plan, 1),
    }
    for path, text in expected.items():
        current = path.read_text() if path.exists() else ""
        state = "current" if current == text else "STALE"
        print("%s %s" % (path.relative_to(root), state))
        if current != text:
            failures.append("%s is stale" % path.name)

    # memory map, and a map with c moved onto A
    problem = plan.check_space()
    if problem:
        failures.append("one-lane memory map: %s" % problem)
    bad = onelane.Plan(base={"C": plan.base["A"] + 100})
    print("map check on overlapping areas: %s" % bad.check_space())
    if bad.check_space() is None:
        failures.append("map check accepted overlapping areas")

    # the checker must reject a moved instruction and fields that do not fit
    broken = copy.deepcopy(segments["RLS"])
    target = next(i for i, instr in enumerate(broken) if instr.label.startswith("gain"))
    broken[target].start -= 1
    errors, _ = schedule.check(broken, geometry)
    print("one lane checker on a moved instruction: %d violations" % len(errors))
    if not errors:
        failures.append("checker accepted a broken one-lane schedule")
    wide = copy.deepcopy(segments["EARLY"])
    errors, _ = schedule.check(wide, Geometry(2))
    print("two-lane checker on the one-lane EARLY: %d violations" % len(errors))
    if not any("out of range" in error for error in errors):
        failures.append("two-lane checker accepted 40-element rows and 11-bit bases")

    # the one-lane engine gives the two-lane beats
    two = engine_beats(2, two_built)
    one = engine_beats(1, (plan, segments, lengths))
    same = sum(a == b for a, b in zip(one, two))
    print("one lane against two lanes: %d of %d beats equal, %d rescues" % (same, len(two), sum(b[2] for b in two)))
    if one != two:
        failures.append("one-lane beats differ from two-lane beats")

    # the comparison must see a one-lane program that rounds the forward sums once
    faulty = copy.deepcopy(segments)
    for instr in faulty["EARLY"]:
        if instr.label.startswith("forward partial sum") and instr.xoff:
            instr.xoff = 0
    mutated = engine_beats(1, (plan, faulty, lengths))
    print("one lane with the upper partial sums on the lower taps: %d of %d beats equal"
          % (sum(a == b for a, b in zip(mutated, two)), len(two)))
    if mutated == two:
        failures.append("beat comparison missed a faulty one-lane program")


# worked example of the interface's reference preamble, SEED 0x4B3D
EXAMPLE_SEED = 0x4B3D
EXAMPLE_STATES = (0x4B3D, 0x33DB, 0x3DBA, 0x5BA8, 0x3A8D, 0x28D9, 0x0D9F, 0x59F2, 0x1F2D)
EXAMPLE_QPSK = ((-1, 1), (-1, 1), (-1, 1), (-1, -1), (-1, 1), (-1, -1), (1, 1), (-1, -1))
EXAMPLE_QAM = ((-1, -3), (-1, -1), (-1, 1), (-3, 3), (-1, 3), (-3, -3), (1, -1), (-3, 3))


def example_mismatch(step):
    state = EXAMPLE_SEED
    for symbol in range(len(EXAMPLE_QPSK)):
        if state != EXAMPLE_STATES[symbol]:
            return "symbol %d state 0x%04X" % (symbol, state)
        bits = []
        for _ in range(4):
            bit, state = step(state)
            bits.append(bit)
        if training.reference_levels(bits, False) != EXAMPLE_QPSK[symbol]:
            return "symbol %d QPSK levels" % symbol
        if training.reference_levels(bits, True) != EXAMPLE_QAM[symbol]:
            return "symbol %d 16-QAM levels" % symbol
    if state != EXAMPLE_STATES[-1]:
        return "final state 0x%04X" % state
    return None


def galois_step(state):
    bit = (state >> 14) & 1
    return bit, ((state << 1) & 0x7FFF) ^ (0x4001 if bit else 0)


def training_checks(failures):
    mismatch = example_mismatch(training.prbs_step)
    print("reference preamble against the worked example: %s" % (mismatch or "equal"))
    if mismatch:
        failures.append("reference preamble: %s" % mismatch)

    # a generator in the other (Galois) form must not pass
    mismatch = example_mismatch(galois_step)
    print("worked example check on a Galois generator: %s" % (mismatch or "equal"))
    if not mismatch:
        failures.append("worked example check accepted a Galois generator")

    state, period = EXAMPLE_SEED, 0
    while True:
        _, state = training.prbs_step(state)
        period += 1
        if state == EXAMPLE_SEED or period > 1 << 15:
            break
    print("reference period %d steps" % period)
    if period != (1 << 15) - 1:
        failures.append("reference period %d, not 32767" % period)

    # LENGTH 3, DELAY 2, SEED 0: phases and read-back symbol by symbol
    train = training.Training()
    train.write(3 | (2 << 12))
    phases, reads = [], [train.read() & 0xFFF]
    for _ in range(6):
        phase, _ = train.next_symbol(False)
        phases.append(phase)
        reads.append(train.read() & 0xFFF)
    expected = ([training.HOLD] * 2 + [training.TRAIN] * 3 + [None], [3, 3, 3, 2, 1, 0, 0])
    print("training phases %s, remaining length %s" % (phases, reads))
    if (phases, reads) != expected:
        failures.append("training phases or remaining length")
    state = training.SEED_OF_ZERO
    for _ in range(3):
        _, state = training.symbol_bits(state)
    if train.state != state:
        failures.append("SEED 0 not loaded as 0x7FFF")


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
    # the built design has one lane, so the two-lane total is reported against its plan and not judged
    total = sum(lengths.values())
    state = "within" if total <= TWO_LANE_PLAN else "over"
    print("schedule total %d cycles, %s the two-lane plan of %d (not judged at one lane)"
          % (total, state, TWO_LANE_PLAN))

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

    # and a load fetched behind a full vector queue, whose address word is then a cycle late
    crowded = [engine.Instr(unit=engine.UNIT_SLOT0, no=1, nk=1, opa=engine.OPA_ONE, b=engine.Stream(600, rel=1),
                            start=start, label="row") for start in (50, 60, 70)]
    crowded.append(engine.Instr(unit=engine.UNIT_SCALAR, sop=engine.SOP_LDB, n=1, sd=20, start=51, label="load"))
    errors = schedule.late_words(crowded, first_fetch=40)
    print("checker on a late load address: %d violations" % len(errors))
    if not any("load queue" in error for error in errors):
        failures.append("checker accepted a load address that reaches its queue late")

    one_lane_checks(failures, (plan, segments, lengths))
    training_checks(failures)

    if check_ftf.main() != 0:
        failures.append("FTF check")

    for failure in failures:
        print("FAIL " + failure)
    print("MODEL SELFTEST %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
