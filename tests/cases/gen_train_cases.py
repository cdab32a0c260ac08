#!/usr/bin/env python3
import shutil
import sys

import numpy as np

from gen_cases import (BUILT, LANES, OUT, SEARCH_SYMBOLS, Streams, channel_samples, interrupted_packets,
                       register_write, sample_word, status_request, transfer, weight_packets, write_case)
from gen_extra_cases import inside, packet_words, packets

import channel
import engine
import program
import training
from sahand_eq_model import SahandEqModel

ROOT = OUT / "train"

CONTROL, GAMMA_MIN, GAMMA_MAX, TRAIN = 0x00, 0x03, 0x04, 0x05
RESCUES = 0x12


def train_value(length, delay, seed):
    return length | (delay << training.DELAY_SHIFT) | (seed << training.SEED_SHIFT)


def level_symbol(levels, qam16):
    return complex(*(engine.level_value(level, qam16) for level in levels)) / 32768


class Transmitter:
    """Symbols sent by the far end: random data, and the preamble of each training start.

    A training started at symbol s with DELAY d compares output s+d+k with preamble symbol k, which
    is sent at s+k in the order that CONTROL[2] sets for symbol s+d+k. A later start replaces the
    preamble of an earlier one from its own symbol on.
    """

    def __init__(self, count, rng, order):
        self.count = count
        self.order = order
        self.sent = [None] * count
        levels = [-3, -1, 1, 3]
        for n in range(count):
            qam16 = order(n)
            pick = levels if qam16 else [-1, 1]
            self.sent[n] = level_symbol((int(rng.choice(pick)), int(rng.choice(pick))), qam16)
        self.preambles = []

    def train(self, start, length, delay, seed):
        state = seed or training.SEED_OF_ZERO
        for k in range(length):
            if start + k >= self.count:
                break
            bits, state = training.symbol_bits(state)
            qam16 = self.order(start + delay + k)
            self.sent[start + k] = level_symbol(training.reference_levels(bits, qam16), qam16)


def decision_errors(beats, sent, delay, first):
    """Symbol beats from first on whose decision differs from the symbol sent delay symbols before."""
    wrong = 0
    for n in range(first, len(beats)):
        field = (beats[n] >> 32) & 0xFF
        levels = [((field >> shift) & 0xF) - (16 if (field >> shift) & 0x8 else 0) for shift in (0, 4)]
        qam16 = bool((beats[n] >> 56) & 1)
        if abs(level_symbol(levels, qam16) - sent[n - delay]) > 0.1:
            wrong += 1
    return wrong


def send(streams, chan, transmitter, n, words_inside=None):
    samples = channel_samples(chan, transmitter.sent[n])
    if words_inside:
        inside(streams, samples, words_inside)
    else:
        streams.symbol(samples, marker=(n == 0))


# cases

def from_reset(qam16):
    """Training from the defaults after reset, with no state write, then decision-directed."""
    count, length, delay = 200, 120, 4
    chan = channel.Troposcatter(seed=12 if qam16 else 11)
    transmitter = Transmitter(count, np.random.default_rng(401 + qam16), lambda n: qam16)
    transmitter.train(0, length, delay, 0x4B3D)
    streams = Streams()
    if qam16:
        streams.packet(register_write(CONTROL, [0b111]))
    streams.packet(register_write(TRAIN, [train_value(length, delay, 0x4B3D)]))
    for n in range(count):
        send(streams, chan, transmitter, n)
    return streams, transmitter, delay, delay + length


def restart():
    """TRAIN written again during training, ahead of symbol 40 and inside symbols 70 and 130."""
    count = 150
    chan = channel.Troposcatter(seed=22)
    transmitter = Transmitter(count, np.random.default_rng(402), lambda n: False)
    starts = {0: (100, 2, 0x0001), 40: (60, 0, 0x2C6B), 70: (80, 4, 0x0000), 130: (0, 5, 0x1111)}
    for start, (length, delay, seed) in starts.items():
        transmitter.train(start, length, delay, seed)
    streams = Streams()
    streams.search(SEARCH_SYMBOLS, np.random.default_rng(412))
    streams.packet(register_write(TRAIN, [train_value(*starts[0])]))
    for n in range(count):
        words = None
        if n == 40:
            streams.packet(register_write(TRAIN, [train_value(*starts[40])]))
            streams.packet(status_request(TRAIN))
        elif n in (70, 130):
            words = packet_words(register_write(TRAIN, [train_value(*starts[n])]))
        if n in (41, 71, 131):
            streams.packet(status_request(TRAIN))
        send(streams, chan, transmitter, n, words)
    return streams, transmitter, 4, 130


def control():
    """CONTROL[2] set inside symbol 50 of a training, adaptation off ahead of 80 and on inside 95."""
    count, length, delay = 150, 120, 4

    def order(n):
        return n >= 50

    chan = channel.Troposcatter(seed=23)
    transmitter = Transmitter(count, np.random.default_rng(403), order)
    transmitter.train(0, length, delay, 0x3E5A)
    streams = Streams()
    streams.search(SEARCH_SYMBOLS, np.random.default_rng(413))
    streams.packet(register_write(TRAIN, [train_value(length, delay, 0x3E5A)]))
    for n in range(count):
        words = None
        if n == 50:
            words = packet_words(register_write(CONTROL, [0b111]))
        elif n == 80:
            streams.packet(register_write(CONTROL, [0b101]))
            streams.packet(status_request(CONTROL))
            streams.packet(status_request(TRAIN))
        elif n == 95:
            words = packet_words(register_write(CONTROL, [0b111]))
        send(streams, chan, transmitter, n, words)
    return streams, transmitter, delay, delay + length


def rescue():
    """Training from reset with GAMMA_MIN raised, so that rescues fall in hold and training symbols.

    GAMMA_MIN starts at 0.8, which rescues two hold symbols, and falls to 0.61 from symbol 7 so that
    not every training symbol is rescued.
    """
    count, length, delay = 80, 57, 7
    chan = channel.Troposcatter(seed=13)
    transmitter = Transmitter(count, np.random.default_rng(404), lambda n: False)
    transmitter.train(0, length, delay, 0x5A5A)
    streams = Streams()
    streams.packet(register_write(GAMMA_MIN, [program.w24(0.8)]))
    streams.packet(register_write(TRAIN, [train_value(length, delay, 0x5A5A)]))
    for n in range(count):
        if n == 7:
            streams.packet(register_write(GAMMA_MIN, [program.w24(0.61)]))
        if n > 0:
            streams.packet(status_request(RESCUES))
            streams.packet(status_request(TRAIN))
        send(streams, chan, transmitter, n)
    return streams, transmitter, delay, delay + length


def status():
    """Read-back of TRAIN in every phase, and its fields at their limits."""
    count = 24
    chan = channel.Troposcatter(seed=24)
    transmitter = Transmitter(count, np.random.default_rng(405), lambda n: False)
    transmitter.train(4, 6, 3, 0)
    streams = Streams()
    streams.packet(status_request(TRAIN))
    streams.search(SEARCH_SYMBOLS, np.random.default_rng(415))
    for n in range(count):
        if n == 4:
            streams.packet(register_write(TRAIN, [train_value(6, 3, 0)]))
        if 4 <= n <= 14:
            streams.packet(status_request(TRAIN))
        if n == 16:
            streams.packet(register_write(TRAIN, [0xFFFFFFFF]))
            streams.packet(status_request(TRAIN))
            streams.packet(register_write(TRAIN, [0x80008000]))
            streams.packet(status_request(TRAIN))
        if n == 18:
            streams.packet(status_request(TRAIN))
            streams.packet(register_write(TRAIN, [train_value(0, 7, 0x7FFF)]))
            streams.packet(status_request(TRAIN))
        send(streams, chan, transmitter, n)
    return streams, transmitter, 3, 13


def saturation():
    """Training from symbol 0 with a filter output near the W24 limits, so that the reference error
    saturates low in I and high in Q.

    The newest tap of each sample channel holds 1.028 and every sample is 0.9 - 0.9j, so symbol 0
    gives 7.4 - 7.4j against the reference (-1, +1) of seed 0x4B3D. The update with the saturated
    error brings the output of symbol 2 back into the S16 range, where an error wrapped instead of
    saturated would not. Rescue is disabled, so that every update is kept.
    """
    weights = np.zeros(40, complex)
    for channel in range(8):
        weights[4 * channel] = 1.028
    streams = Streams()
    streams.packet(register_write(CONTROL, [0b010]))
    for packet in weight_packets(weights):
        streams.packet(packet)
    streams.packet(register_write(TRAIN, [train_value(3, 0, 0x4B3D)]))
    for n in range(10):
        streams.symbol([((29491, -29491), (29491, -29491))] * 4, marker=(n == 0))
    return streams


def mid_training():
    """Reset in mid-training inside a packet, training again from the first cycle after the reset,
    then memory BIST stopped in its drain in mid-training, and traffic after it."""
    rng = np.random.default_rng(406)
    chan = channel.Troposcatter(seed=25)

    before_tx = Transmitter(16, rng, lambda n: False)
    before_tx.train(0, 200, 4, 0x1357)
    before = Streams()
    before.packet(register_write(TRAIN, [train_value(200, 4, 0x1357)]))
    chunks = interrupted_packets(7)
    for n in range(16):
        for tuser, last, data in chunks.get(n, []):
            before.branches[0].append(transfer(tuser, last, data))
        send(before, chan, before_tx, n)

    # the first words after the reset: the cleared register, then a new training
    after_tx = Transmitter(30, rng, lambda n: False)
    after_tx.train(0, 200, 2, 0x2468)
    after = Streams()
    after.packet(status_request(TRAIN))
    after.packet(register_write(TRAIN, [train_value(200, 2, 0x2468)]))
    after.packet(status_request(TRAIN))
    for n in range(30):
        if n in (10, 20):
            after.packet(status_request(TRAIN))
        send(after, chan, after_tx, n)
    after.packet(register_write(GAMMA_MAX, [program.GAMMA_MAX_W24 + 1]))
    for b in range(4):
        after.branches[b].append(transfer(0, 0, sample_word((1000 * (b + 1), -1000 * (b + 1)))))

    # symbols 0 to 5 train on the regressor and decision channel that the exit cleared
    drain_tx = Transmitter(30, rng, lambda n: False)
    drain_tx.train(0, 6, 0, 0x4B3D)
    drain_tx.train(6, 20, 3, 0x0F0F)
    drain = Streams()
    drain.packet(status_request(TRAIN))
    drain.packet(status_request(GAMMA_MAX))
    drain.packet(register_write(TRAIN, [train_value(6, 0, 0x4B3D)]))
    drain.search(3, rng)
    for n in range(30):
        if n == 6:
            drain.packet(register_write(TRAIN, [train_value(20, 3, 0x0F0F)]))
        if n in (6, 12, 29):
            drain.packet(status_request(TRAIN))
        send(drain, chan, drain_tx, n)
    return (before, before_tx), (after, after_tx), (drain, drain_tx)


CASES = {
    "from_reset/paced": lambda: from_reset(False),
    "from_reset/qam16": lambda: from_reset(True),
    "restart/paced": restart,
    "control/paced": control,
    "rescue/rescue": rescue,
    "status/status": status,
}


def summary(name, symbols, status_beats, errors):
    flagged = sum((beat >> 58) & 1 for beat in symbols)
    rescued = sum((beat >> 57) & 1 for beat in symbols)
    print("%-22s %3d symbols %3d status beats, %3d training flags, %2d rescue flags, %s"
          % (name, len(symbols), len(status_beats), flagged, rescued, errors))


def main():
    names = sys.argv[1:] or list(CASES) + ["mid_training/reset", "packets/paced", "saturation/paced"]
    for name in names:
        folder = ROOT / name
        if folder.exists():
            shutil.rmtree(folder)
        if name == "mid_training/reset":
            (before, before_tx), (after, after_tx), (drain, drain_tx) = mid_training()
            symbols, status_beats = write_case(folder / "before", before, reset_after=8, training_mode=True)
            summary(name + "/before", symbols[:8], status_beats, "reset after 8 beats")
            model = SahandEqModel(LANES, built=BUILT)
            symbols, status_beats = write_case(folder / "after", after, model=model)
            summary(name + "/after", symbols, status_beats, "memory BIST after the last beat")
            model.bist_exit()
            symbols, status_beats = write_case(folder / "drain", drain, model=model)
            summary(name + "/drain", symbols, status_beats, "after memory BIST")
            continue
        if name == "packets/paced":
            symbols, status_beats = write_case(folder, packets(), training_mode=True)
            summary(name, symbols, status_beats, "release 1.2 beats of the release 1.1 stimuli")
            continue
        if name == "saturation/paced":
            symbols, status_beats = write_case(folder, saturation(), training_mode=True)
            summary(name, symbols, status_beats, "reference error saturated from symbol 0")
            continue
        streams, transmitter, delay, trained = CASES[name]()
        symbols, status_beats = write_case(folder, streams, training_mode=True)
        errors = decision_errors(symbols, transmitter.sent, delay, trained)
        summary(name, symbols, status_beats, "%d decision errors from symbol %d" % (errors, trained))


if __name__ == "__main__":
    main()
