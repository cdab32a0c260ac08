#!/usr/bin/env python3
import shutil
import sys

import numpy as np

from gen_cases import (BUILT, CONFIG, LANES, MARKER, OUT, Streams, copy_address, register_write, sample_word,
                       state_write, status_request, transfer, write_case)
from gen_extra_cases import packet_words

import arith
from sahand_eq_model import SahandEqModel

ROOT = OUT / "queue"

CONTROL, LAMBDA, LAMBDA_INV, GAMMA_MIN, GAMMA_MAX = 0x00, 0x01, 0x02, 0x03, 0x04
SYMBOLS, RESCUES, GAMMA = 0x11, 0x12, 0x13

FRAME = 70
SEARCH = 2
LAG = 5
SYMBOLS_AFTER = 100
WEIGHT_ADDRESS = 1465
CANCEL_TAP = 5

# stream samples around the reset, symbol k starting at sample 2k
BEFORE_END = 2 * FRAME + 6
RESUME_BRANCH0 = 2 * FRAME - LAG + 2
RESUME_OTHERS = 2 * FRAME + 2
AFTER_END = 2 * (2 * FRAME + SYMBOLS_AFTER)
RESET_AFTER = FRAME - 2


def common_stream(rng):
    """One sample value for every sample number, the same on all four branches."""
    values = {}
    for sample in range(-2 * SEARCH - LAG, AFTER_END):
        values[sample] = tuple(int(v) for v in rng.integers(-8192, 8192, size=2))
    return values


def carry(streams, branch, values, first, last, ahead=None):
    """Samples first to last - 1 on one branch, each after the words that ahead gives for it."""
    for sample in range(first, last):
        streams.branches[branch].extend((ahead or {}).get(sample, []))
        marker = MARKER if sample % (2 * FRAME) == 0 else 0
        streams.branches[branch].append(transfer(marker, sample % 2, sample_word(values[sample])))


def before_reset(values):
    """Normal traffic with branch 0 LAG samples behind, and a write of CONTROL with its default value
    cut by branch 0's samples while branches 1 to 3 pass the marker of symbol 70."""
    streams = Streams()
    for branch in (1, 2, 3):
        carry(streams, branch, values, -2 * SEARCH, BEFORE_END)
    header, data = packet_words(register_write(CONTROL, [0b011]))
    cut = {RESUME_BRANCH0: [header], RESUME_BRANCH0 + 2: [data]}
    carry(streams, 0, values, -2 * SEARCH - LAG, BEFORE_END, cut)
    return streams


def after_reset(values, requests):
    """Adaptation off and tap 5 at -0.5 in both weight copies ahead of branch 0's samples, so that
    tap 1 (0.5) cancels it while the branches are in step; requests[sample] go ahead of that sample."""
    streams = Streams()
    streams.packet(register_write(CONTROL, [0b001]))
    minus_half = arith.sat(-(1 << 19), 24)
    for copy in range(2):
        streams.packet(state_write(copy_address(WEIGHT_ADDRESS + CANCEL_TAP, copy), [(minus_half, 0)]))
    ahead = {sample: [word for packet in packets for word in packet_words(packet)]
             for sample, packets in requests.items()}
    carry(streams, 0, values, RESUME_BRANCH0, AFTER_END, ahead)
    for branch in (1, 2, 3):
        carry(streams, branch, values, RESUME_OTHERS, AFTER_END)
    return streams


def paced_order(branches):
    """Streams for the model in which branches 1 to 3 stand still while branch 0 sends a
    configuration word.

    The model advances every branch by one transfer a step, while the paced testbench offers sample
    j of every branch in the same cycle and a configuration word as soon as the beat ahead of it is
    taken. Each other branch therefore gets a sample without the frame marker opposite each
    configuration word, which it drops while it searches.
    """
    ordered = [list(branches[0]), [], [], []]
    position = [0, 0, 0, 0]
    locked = [False] * 4
    for tuser, _, _ in branches[0]:
        for b in (1, 2, 3):
            if position[b] >= len(branches[b]):
                continue
            if (tuser & CONFIG) == 0:
                word = branches[b][position[b]]
                locked[b] |= bool(word[0] & MARKER) and not word[1]
                ordered[b].append(word)
                position[b] += 1
            elif locked[b]:
                raise ValueError("branch %d is locked when branch 0 sends a configuration word" % b)
            else:
                ordered[b].append(transfer(0, 0, 0))
    for b in (1, 2, 3):
        ordered[b].extend(branches[b][position[b]:])
    return ordered


class PacedModel(SahandEqModel):
    def run(self, streams):
        return super().run(paced_order(streams))


# cases

def requests():
    """SYMBOLS asked for ahead of branch 0's symbol 20, and eight requests while it searches again
    after its realignment at symbol 65."""
    rng = np.random.default_rng(501)
    values = common_stream(rng)
    late = [CONTROL, LAMBDA, LAMBDA_INV, GAMMA_MIN, GAMMA_MAX, SYMBOLS, RESCUES, GAMMA]
    ahead = {2 * (FRAME + 20): [status_request(SYMBOLS)],
             2 * (FRAME + 66): [status_request(index) for index in late]}
    return before_reset(values), after_reset(values, ahead)


def polling():
    """SYMBOLS polled ahead of every eighth symbol of branch 0 up to its symbol 56."""
    rng = np.random.default_rng(502)
    values = common_stream(rng)
    ahead = {2 * (FRAME + n): [status_request(SYMBOLS)] for n in range(8, 57, 8)}
    return before_reset(values), after_reset(values, ahead)


CASES = {
    "requests": requests,
    "polling": polling,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        folder = ROOT / name / "reset"
        if folder.exists():
            shutil.rmtree(folder)
        before, after = CASES[name]()
        symbols, _ = write_case(folder / "before", before, reset_after=RESET_AFTER, training_mode=True)
        model = PacedModel(LANES, built=BUILT)
        after_symbols, after_status = write_case(folder / "after", after, model=model)
        model.bist_exit()
        drain = Streams()
        drain.packet(status_request(SYMBOLS))
        _, drain_status = write_case(folder / "drain", drain, model=model)
        nonzero = sum(1 for beat in after_symbols if beat & 0xFFFFFFFF)
        if len(after_symbols) != SYMBOLS_AFTER or nonzero:
            raise SystemExit("%s: the model gives %d symbols after the reset, %d of them nonzero, instead of %d zero ones"
                             % (name, len(after_symbols), nonzero, SYMBOLS_AFTER))
        print("%-10s before %d symbols (reset after %d), after %d symbols %d nonzero %d status, drain %d status"
              % (name, len(symbols), RESET_AFTER, len(after_symbols), nonzero, len(after_status), len(drain_status)))


if __name__ == "__main__":
    main()
