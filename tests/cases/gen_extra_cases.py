#!/usr/bin/env python3
import pathlib
import shutil
import sys

import numpy as np

from gen_cases import (OUT, PLAN, SEARCH_SYMBOLS, Streams, copy_address, register_write, state_write, status_request,
                       write_case)

import arith
import onelane

REG_GAMMA_MAX = 0x04
REG_GAMMA = 0x13
W24_MAX = (1 << 23) - 1
NEWTON_MARGIN = 1 << 15
LEAD_SYMBOLS = 3


def both_copies(la, word):
    return [state_write(copy_address(la, copy), [word]) for copy in range(2)]


def g_write(value):
    return both_copies(PLAN.cur("GG"), (value, 0))


def q_diagonal_zero(channel):
    return both_copies(PLAN.cur("Q") + 9 * onelane.local(channel) + channel, (0, 0))


def near_truncation(value, bits):
    remainder = value % (1 << bits)
    return remainder < NEWTON_MARGIN or remainder >= (1 << bits) - NEWTON_MARGIN


# An input is kept when one of the Newton steps of the specification's reciprocal lands within
# 2^15 of the bit that its truncation drops, so that a product off by a low-order carry moves the result.
def boundary_inputs(count, rng):
    found = []
    while len(found) < count:
        x = int(rng.integers((1 << 17) + 1, 1 << 18))
        m = x << 5
        y = arith.RECIP_TABLE[(m >> 16) & 63]
        close = False
        for _ in range(2):
            close |= near_truncation(m * y, 23)
            t = (m * y) >> 23
            close |= near_truncation(y * ((1 << 23) - t), 22)
            y = (y * ((1 << 23) - t)) >> 22
        if close and arith.recip(x) == (False, y):
            found.append(x)
    return found


# cases

def reciprocal():
    """Reciprocals over the whole input range, read back through GAMMA.

    With Q[8][8] zero and silent branches, u stays zero and c, A and beta keep their zero defaults,
    so g_x and g of each symbol equal the g written ahead of it and both reciprocals see that value.
    """
    rng = np.random.default_rng(301)
    values = boundary_inputs(48, rng)
    values += [1 << 17, (1 << 17) + 1, (1 << 18) - 1, 1 << 20, (1 << 22) + 12345, W24_MAX, 1]
    values += [0, -1, -(1 << 20)]
    values += [int(v) for v in rng.integers(1 << 17, 1 << 23, size=12)]
    order = rng.permutation(len(values))

    streams = Streams()
    streams.packet(register_write(REG_GAMMA_MAX, [W24_MAX]))
    for packet in q_diagonal_zero(8):
        streams.packet(packet)
    streams.search(SEARCH_SYMBOLS, rng)
    silent = [((0, 0), (0, 0))] * 4
    for n in range(LEAD_SYMBOLS + len(values) + 2):
        if LEAD_SYMBOLS <= n < LEAD_SYMBOLS + len(values):
            for packet in g_write(values[order[n - LEAD_SYMBOLS]]):
                streams.packet(packet)
        if n >= LEAD_SYMBOLS:
            streams.packet(status_request(REG_GAMMA))
        streams.symbol(silent, marker=(n == 0))
    return streams


CASES = {
    "reciprocal": reciprocal,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        folder = OUT / name
        if folder.exists():
            shutil.rmtree(folder)
        symbols, status_beats = write_case(folder, CASES[name]())
        rescued = sum((beat >> 57) & 1 for beat in symbols)
        print("%-14s %3d symbols %3d status beats, %d rescue flags" % (name, len(symbols), len(status_beats), rescued))


if __name__ == "__main__":
    main()
