#!/usr/bin/env python3
"""Usage: python3 model/onelane_cases.py [OUTPUT_FOLDER] [CASE ...]"""
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import equalizer  # noqa: E402
import gen_cases  # noqa: E402
import onelane  # noqa: E402
from engine import Geometry  # noqa: E402
from sahand_eq_model import ID, STATE_WRITE, SahandEqModel  # noqa: E402

TWO = Geometry(2)
ONE = Geometry(1)
TWO_PLAN = gen_cases.PLAN
ONE_BUILT = equalizer.build_program(1)
ONE_PLAN = ONE_BUILT[0]


def two_lane_word(address):
    """(lane, la) of a two-lane state-write address, taken at role 0."""
    bank, row = (address >> 8) & 7, address & 0xFF
    return bank >> 2, (((bank >> 1) & 1) << 9) | (row << 1) | (bank & 1)


def one_lane_tap(lane, tap):
    return onelane.lane_tap((lane, tap))


def translate_word(lane, la):
    """One-lane lane address of the word that a two-lane (lane, la) holds."""
    for name, size in (("A", 180), ("B", 180), ("W", 20), ("Q", 45), ("BETA", 45), ("GG", 3)):
        first = TWO_PLAN.cur(name)
        for copy in (0, 512):
            offset = (la - first - copy) % 1024
            if offset >= size:
                continue
            if name in ("A", "B"):
                tap, column = divmod(offset, 9)
                target = 9 * one_lane_tap(lane, tap) + column
            elif name == "W":
                target = one_lane_tap(lane, offset)
            elif name in ("Q", "BETA"):
                row, column = divmod(offset, 9)
                channel = TWO.maps[lane].channels[row]
                target = 9 * onelane.local(channel) + column
            else:
                if lane != 0:
                    break
                target = offset
            base = ONE_PLAN.cur(name)
            return base + target if not copy else (base ^ onelane.QUARTER) + target
    raise ValueError("no one-lane word for two-lane lane %d address %d" % (lane, la))


def translate_address(address):
    bank, row = ONE.bank_row(0, translate_word(*two_lane_word(address)), 1, 0)
    return (bank << 8) | row


def state_write(address, words):
    """State writes at one lane; words that do not stay consecutive get a packet each."""
    targets = [translate_address(address + index) for index in range(len(words))]
    if all(b - a == 1 for a, b in zip(targets, targets[1:])):
        return TWO_STATE_WRITE(targets[0], words)
    out = []
    for target, word in zip(targets, words):
        out += TWO_STATE_WRITE(target, [word])
    return out


TWO_STATE_WRITE = gen_cases.state_write


def one_lane_streams(make):
    gen_cases.state_write = state_write
    try:
        return make()
    finally:
        gen_cases.state_write = TWO_STATE_WRITE


def case_makers():
    makers = dict(gen_cases.CASES)
    makers["reset/before"] = lambda: gen_cases.reset_case()[0]
    makers["reset/after"] = lambda: gen_cases.reset_case()[1]
    return makers


class TranslatingModel(SahandEqModel):
    """One-lane model that takes two-lane state-write addresses, each word at its own tag."""

    def apply(self, action):
        tag, kind, address, data = action
        if kind == STATE_WRITE:
            action = (tag, kind, translate_address(address), data)
        return super().apply(action)


def write_files(folder, streams, symbols, status, reset_after=0):
    folder.mkdir(parents=True, exist_ok=True)
    for b in range(4):
        (folder / ("br%d.hex" % b)).write_text("".join("%09x\n" % ((tuser << 33) | (tlast << 32) | data)
                                                     for tuser, tlast, data in streams.branches[b]))
    (folder / "expect_symbols.hex").write_text("".join("%016x\n" % beat for beat in symbols))
    (folder / "expect_status.hex").write_text("".join("%016x\n" % beat for beat in status))
    counts = [len(s) for s in streams.branches] + [len(symbols), len(status), reset_after, 0]
    (folder / "counts.hex").write_text("".join("%08x\n" % value for value in counts))


def expected_status(beat, lanes):
    """A status beat of the two-lane model as the one-lane model must give it."""
    if (beat >> 48) & 0xFFF == ID:
        return (beat & ~0xF) | lanes
    return beat


def compare(name, out):
    make = case_makers()[name]
    two_streams = make()
    one_streams = one_lane_streams(make)
    two_symbols, two_status = SahandEqModel(2, built=gen_cases.BUILT).run(two_streams.branches)
    one_symbols, one_status = SahandEqModel(1, built=ONE_BUILT).run(one_streams.branches)
    write_files(out / name, one_streams, one_symbols, one_status, reset_after=8 if name == "reset/before" else 0)

    # a packet split at one lane completes later, so its words are also applied at the two-lane tags
    split = [len(a) for a in one_streams.branches] != [len(a) for a in two_streams.branches]
    if split:
        one_symbols, one_status = TranslatingModel(1, built=ONE_BUILT).run(two_streams.branches)

    problems = []
    committed = ROOT / "tests" / "cases" / name / "expect_symbols.hex"
    if committed.read_text() != "".join("%016x\n" % beat for beat in two_symbols):
        problems.append("two-lane symbol beats differ from the committed case")
    if len(one_symbols) != len(two_symbols):
        problems.append("%d symbol beats instead of %d" % (len(one_symbols), len(two_symbols)))
    differing = [n for n, (a, b) in enumerate(zip(one_symbols, two_symbols)) if a != b]
    if differing:
        problems.append("symbol beats differ from beat %d on (%d beats)" % (differing[0], len(differing)))
    wanted = [expected_status(beat, 1) for beat in two_status]
    if one_status != wanted:
        problems.append("status beats differ")
    return len(two_symbols), len(two_status), split, problems


def main():
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "onelane" / "cases"
    names = sys.argv[2:] or list(case_makers())
    failures = 0
    for name in names:
        symbols, status, split, problems = compare(name, out)
        result = "; ".join(problems) or "same at one lane"
        if split:
            result += " (state writes split into one packet a word, compared at the two-lane tags)"
        print("%-14s %3d symbol beats %3d status beats  %s" % (name, symbols, status, result))
        failures += bool(problems)
    print("ONE-LANE CASES %s" % ("PASS" if not failures else "FAIL (%d cases)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
