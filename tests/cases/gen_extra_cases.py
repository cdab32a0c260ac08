#!/usr/bin/env python3
import pathlib
import shutil
import sys

import numpy as np

from gen_cases import (CONFIG, FIRST, OUT, PLAN, SEARCH_SYMBOLS, Streams, channel_samples, copy_address,
                       pretrained_weights, register_write, state_write, status_request, transfer, write_case)

import arith
import channel
import onelane
import program

REG_GAMMA_MAX = 0x04
REG_GAMMA = 0x13
W24_MAX = (1 << 23) - 1
NEWTON_MARGIN = 1 << 15
LEAD_SYMBOLS = 3
RANDOM_FROM = 16
RANDOM_SYMBOLS = 60
AHEAD_SLOTS = 2
AHEAD_SYMBOLS = 16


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


def weight_runs(weights):
    """State words of the weights by bank, in row order: {(copy, bank): [(address, word), ...]}."""
    runs = {}
    for copy in range(2):
        for half in range(2):
            for tap in range(20):
                address = copy_address(PLAN.cur("W") + onelane.lane_tap((half, tap)), copy)
                value = weights[half * 20 + tap]
                word = (arith.sat(int(round(value.real * 2 ** 20)), 24), arith.sat(int(round(value.imag * 2 ** 20)), 24))
                runs.setdefault((copy, address >> 8), []).append((address, word))
    for run in runs.values():
        run.sort()
    return runs


def lambda_pair(value):
    return [program.op16_pair(value, program.E_LAMBDA), program.op16_pair(1 / value, program.E_LAMBDA_INV)]


def default_registers():
    return [0b011] + lambda_pair(program.LAMBDA) + [program.GAMMA_MIN_W24, program.GAMMA_MAX_W24]


def inside(streams, samples, words):
    """Both samples of a symbol on every branch, with branch 0's configuration words between them."""
    streams.symbol(samples, marker=False, branches=[1, 2, 3])
    first, second = samples[0]
    streams.branches[0].append(transfer(0, 0, arith.pack_s16(first)))
    streams.branches[0].extend(words)
    streams.branches[0].append(transfer(0, 1, arith.pack_s16(second)))


def packet_words(words):
    return [transfer(tuser, 1 if index == len(words) - 1 else 0, data) for index, (tuser, data) in enumerate(words)]


def packets():
    """Long packets between the samples of a symbol, then packets at random places.

    Packets of 9, 16 and 80 actions stand between the two samples of symbols 4, 8 and 12. From
    symbol 16 on, packets of random kind and size go ahead of a symbol, between its samples, or
    across its first sample. In the last 16 symbols branch 0 runs two slots ahead of the other
    branches and every symbol carries packets between its samples or across its first sample.
    Status requests go only ahead of a symbol, because the testbench's ordering check tags a
    request by the first samples before it.
    """
    rng = np.random.default_rng(322)
    chan = channel.Troposcatter(seed=21)
    weights = pretrained_weights(chan)
    runs = weight_runs(weights)
    streams = Streams()

    # One copy of the weights, in one packet a bank. The first adaptation writes the other copy
    # before any symbol reads it, and a shorter lead keeps branch 0 within 64 symbols of the others
    # in the model's frame search.
    for bank in (5, 4):
        run = runs[(0, bank)]
        streams.packet(state_write(run[0][0], [word for _, word in run]))

    bank5 = runs[(0, 5)]
    long = {
        4: register_write(0x00, [0b011] + lambda_pair(1 - 2 ** -6) + [program.w24(0.05), program.w24(1.02)]
                          + [0x1234 * k for k in range(1, 5)]),
        8: state_write(bank5[0][0], [(arith.sat(word[0] * 7 // 8, 24), arith.sat(word[1] * 7 // 8, 24))
                                     for _, word in bank5[:16]]),
        12: register_write(0x00, default_registers() + [0x5A5A0000 + k for k in range(75)]),
    }

    def random_register_packet():
        values = default_registers()
        if rng.random() < 0.5:
            values[1:3] = lambda_pair([1 - 2 ** -6, 1 - 2 ** -7, 1 - 2 ** -8][int(rng.integers(3))])
        values[0] = [0b011, 0b001, 0b111][int(rng.integers(3))]
        values[3] = program.w24(float(rng.uniform(0.02, 0.1)))
        values[4] = program.w24(float(rng.uniform(1.01, 1.05)))
        start = int(rng.integers(0, 5))
        count = int(rng.integers(1, 13))
        data = (values + [int(v) for v in rng.integers(0, 1 << 32, size=20)])[start:start + count]
        return register_write(start, data)

    def random_state_packet():
        keys = sorted(runs)
        run = runs[keys[int(rng.integers(len(keys)))]]
        start = int(rng.integers(0, len(run)))
        count = int(rng.integers(1, len(run) - start + 1))
        scale = float(rng.uniform(0.85, 1.1))
        words = [(arith.sat(int(word[0] * scale), 24), arith.sat(int(word[1] * scale), 24))
                 for _, word in run[start:start + count]]
        return state_write(run[start][0], words)

    def random_packet(status):
        kind = int(rng.integers(3 if status else 2))
        if kind == 0:
            return random_register_packet()
        if kind == 1:
            return random_state_packet()
        return status_request([0x00, 0x01, 0x02, 0x03, 0x04, 0x10, 0x11, 0x12, 0x13][int(rng.integers(9))])

    def random_place(samples, always):
        for _ in range(int(rng.integers(0, 3))):
            streams.packet(random_packet(status=True))
        place = int(rng.integers(3 if always else 4))
        if place < 2:
            words = []
            for _ in range(int(rng.integers(1, 3))):
                words += packet_words(random_packet(status=False))
            inside(streams, samples, words)
        elif place == 2:
            # the first sample cuts the packet, so its actions take two tags
            words = packet_words(random_packet(status=False))
            cut = int(rng.integers(1, len(words)))
            streams.branches[0].extend(words[:cut])
            inside(streams, samples, words[cut:])
        else:
            streams.symbol(samples)

    for n, symbol in enumerate(chan.symbols(RANDOM_FROM + RANDOM_SYMBOLS)):
        samples = channel_samples(chan, symbol)
        if n < RANDOM_FROM:
            if n in long:
                inside(streams, samples, packet_words(long[n]))
            else:
                streams.symbol(samples, marker=(n == 0))
            continue
        random_place(samples, always=False)

    # Branches 1 to 3 fall two slots behind on second samples sent out of turn, which they drop.
    # Branch 0 then delivers both samples of a symbol and its packets before the adaptation of
    # the symbol before has ended, while the others still pace the engine.
    for branch in (1, 2, 3):
        streams.branches[branch].extend([transfer(0, 1, 0)] * (2 * AHEAD_SLOTS))
    for symbol in chan.symbols(AHEAD_SYMBOLS):
        random_place(channel_samples(chan, symbol), always=True)
    return streams


CASES = {
    "reciprocal": reciprocal,
    "packets": packets,
}

# cases run by the testbench under another run's name, from a case root of their own
FOLDERS = {
    "packets": "packets/paced",
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        folder = OUT / FOLDERS.get(name, name)
        if (OUT / name).exists():
            shutil.rmtree(OUT / name)
        symbols, status_beats = write_case(folder, CASES[name]())
        rescued = sum((beat >> 57) & 1 for beat in symbols)
        print("%-14s %3d symbols %3d status beats, %d rescue flags" % (name, len(symbols), len(status_beats), rescued))


if __name__ == "__main__":
    main()
