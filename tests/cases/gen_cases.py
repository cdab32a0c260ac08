#!/usr/bin/env python3
import pathlib
import shutil
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import arith  # noqa: E402
import channel  # noqa: E402
import equalizer  # noqa: E402
import layout  # noqa: E402
import onelane  # noqa: E402
import program  # noqa: E402
from engine import Geometry  # noqa: E402
from ftf_float import FloatFtf  # noqa: E402
from sahand_eq_model import SahandEqModel  # noqa: E402

OUT = ROOT / "tests" / "cases"
LANES = 1
BUILT = equalizer.build_program(LANES)
PLAN = BUILT[0]
GEOMETRY = Geometry(LANES)

CONFIG = 0b010
FIRST = 0b100
MARKER = 0b001
SEARCH_SYMBOLS = 140


def sample_word(value):
    return arith.pack_s16(value)


def transfer(tuser, tlast, tdata):
    return (tuser, tlast, tdata & 0xFFFFFFFF)


class Streams:
    def __init__(self):
        self.branches = [[], [], [], []]

    def symbol(self, samples, marker=False, branches=range(4), between=()):
        """between: packets that branch 0 sends between the two samples."""
        for b in branches:
            first, second = samples[b]
            self.branches[b].append(transfer(MARKER if marker else 0, 0, sample_word(first)))
            if b == 0:
                for words in between:
                    self.packet(words)
            self.branches[b].append(transfer(0, 1, sample_word(second)))

    def search(self, count, rng, branches=range(4)):
        """Samples without a frame marker, dropped by the frame search."""
        for _ in range(count):
            self.symbol(random_samples(rng, 0.1), branches=branches)

    def packet(self, words):
        for index, (tuser, data) in enumerate(words):
            last = 1 if index == len(words) - 1 else 0
            self.branches[0].append(transfer(tuser, last, data))


def random_samples(rng, scale=1.0):
    out = []
    for _ in range(4):
        values = rng.integers(-32768, 32768, size=4)
        values = np.clip(np.round(values * scale), -32768, 32767).astype(int)
        out.append(((int(values[0]), int(values[1])), (int(values[2]), int(values[3]))))
    return out


def register_write(index, values):
    return [(CONFIG | FIRST, (1 << 28) | index)] + [(CONFIG, value) for value in values]


def status_request(index):
    return [(CONFIG | FIRST, (3 << 28) | index)]


def state_write(address, words):
    out = [(CONFIG | FIRST, (2 << 28) | address)]
    for re, im in words:
        out.append((CONFIG, re & 0xFFFFFF))
        out.append((CONFIG, im & 0xFFFFFF))
    return out


def copy_address(la, copy):
    """Bank word of a lane address in the copy read first (0) or the other copy (1)."""
    if copy:
        la ^= onelane.QUARTER
    bank, row = GEOMETRY.bank_row(0, la, 1, 0)
    return (bank << 8) | row


def weight_packets(weights):
    """State writes of 40 weights into both copies; weights[20 * half + tap] complex, in channel order.

    The packets keep the order of the two halves of the filter, half by half and copy by copy.
    """
    packets = []
    for half in range(2):
        for copy in range(2):
            for tap in range(20):
                la = PLAN.cur("W") + onelane.lane_tap((half, tap))
                value = weights[half * 20 + tap]
                word = (arith.sat(int(round(value.real * 2 ** 20)), 24), arith.sat(int(round(value.imag * 2 ** 20)), 24))
                packets.append(state_write(copy_address(la, copy), [word]))
    return packets


def pretrained_weights(chan, count=300, delay=2, qam16=False):
    """Weights of a float RLS trained on known symbols of the same channel."""
    ftf = FloatFtf(program.LAMBDA, program.DELTA)
    symbols = chan.symbols(count + delay)
    history = [0] * (delay + 1)
    previous = 0
    for n in range(count):
        x = chan.step(symbols[n])
        xi = np.zeros(layout.CHANNELS, complex)
        for (b, s), c in layout.SAMPLE_CHANNEL.items():
            xi[c] = complex(*channel.to_s16(x[b, s])) / 32768
        xi[layout.DECISION_CHANNEL] = previous / 2
        ftf.shift(xi)
        desired = symbols[n - delay] if n >= delay else 0
        error = desired - ftf.filter()
        ftf.update(error)
        previous = desired
    return ftf.w


def channel_samples(chan, symbol):
    x = chan.step(symbol)
    return [(channel.to_s16(x[b, 0]), channel.to_s16(x[b, 1])) for b in range(4)]


def write_case(folder, streams, reset_after=0, model=None, training_mode=False):
    """Stimuli and expected beats of one case folder.

    The cases of this folder's root are those of release 1.1, whose model ignores writes of TRAIN
    (index 0x05); the training cases ask for the model of release 1.2.
    """
    folder.mkdir(parents=True, exist_ok=True)
    if model is None:
        model = SahandEqModel(LANES, built=BUILT, training_mode=training_mode)
    symbols, status = model.run(streams.branches)
    for b in range(4):
        (folder / ("br%d.hex" % b)).write_text("".join("%09x\n" % ((tuser << 33) | (tlast << 32) | data)
                                                     for tuser, tlast, data in streams.branches[b]))
    (folder / "expect_symbols.hex").write_text("".join("%016x\n" % beat for beat in symbols))
    (folder / "expect_status.hex").write_text("".join("%016x\n" % beat for beat in status))
    counts = [len(s) for s in streams.branches] + [len(symbols), len(status), reset_after, 0]
    (folder / "counts.hex").write_text("".join("%08x\n" % value for value in counts))
    return symbols, status


# cases

def virus():
    rng = np.random.default_rng(101)
    streams = Streams()
    streams.packet(register_write(0x00, [0b010]))
    for n in range(40):
        samples = random_samples(rng)
        if n % 7 == 3:
            samples = [((-32768, -32768), (32767, -32768)) for _ in range(4)]
        streams.symbol(samples, marker=(n == 0))
    return streams


def representative(seed, count, qam16=False, extra=None):
    chan = channel.Troposcatter(seed=seed, qam16=qam16)
    weights = pretrained_weights(chan, qam16=qam16)
    streams = Streams()
    if qam16:
        streams.packet(register_write(0x00, [0b111]))
    for packet in weight_packets(weights):
        streams.packet(packet)
    if extra:
        extra(streams)
    for n, symbol in enumerate(chan.symbols(count)):
        streams.symbol(channel_samples(chan, symbol), marker=(n == 0))
    return streams


def paced():
    return representative(11, 30)


def qam16():
    return representative(12, 30, qam16=True)


def rescue():
    chan = channel.Troposcatter(seed=13)
    weights = pretrained_weights(chan)
    streams = Streams()
    for packet in weight_packets(weights):
        streams.packet(packet)
    streams.packet(register_write(0x03, [program.w24(0.61)]))
    for n, symbol in enumerate(chan.symbols(30)):
        # rescue count and gamma read back after each rescue test
        if n > 0:
            streams.packet(status_request(0x12))
            streams.packet(status_request(0x13))
        streams.symbol(channel_samples(chan, symbol), marker=(n == 0))
    return streams


def bist():
    return representative(14, 12)


def late_config():
    chan = channel.Troposcatter(seed=15)
    weights = pretrained_weights(chan)
    rng = np.random.default_rng(115)
    streams = Streams()
    for packet in weight_packets(weights):
        streams.packet(packet)
    streams.search(SEARCH_SYMBOLS, rng)
    for n, symbol in enumerate(chan.symbols(24)):
        if n == 10:
            streams.packet(register_write(0x01, [program.op16_pair(1 - 2 ** -6, 0), program.op16_pair(1 / (1 - 2 ** -6), 1)]))
            streams.packet(status_request(0x01))
            streams.packet(status_request(0x02))
        streams.symbol(channel_samples(chan, symbol), marker=(n == 0))
    return streams


def status():
    chan = channel.Troposcatter(seed=16)
    rng = np.random.default_rng(116)
    streams = Streams()
    registers = [0x00, 0x01, 0x02, 0x03, 0x04, 0x10, 0x11, 0x12, 0x13, 0x07, 0x1013]
    for index in registers:
        streams.packet(status_request(index))
    streams.search(SEARCH_SYMBOLS, rng)
    for n, symbol in enumerate(chan.symbols(16)):
        if n == 5:
            for index in registers:
                streams.packet(status_request(index))
        if n == 9:
            streams.packet(register_write(0x03, [program.w24(0.125), program.w24(1.5)]))
            streams.packet(status_request(0x03))
            streams.packet(register_write(0x03, [program.w24(0.25)]))
            streams.packet(status_request(0x03))
            streams.packet(status_request(0x04))
            streams.packet(register_write(0x10, [0x1234]))
            streams.packet(status_request(0x10))
            streams.packet(register_write(0x00, [0b111]))
            streams.packet(status_request(0x00))
            streams.packet(status_request(0x11))
            streams.packet(status_request(0x13))
        # answered before the beat of symbol n, with the values after the adaptation of n-1
        between = ()
        if n == 12:
            between = [status_request(0x11), status_request(0x13), status_request(0x12), status_request(0x00)]
        if n == 13:
            between = [register_write(0x03, [program.w24(0.5)]), status_request(0x03), status_request(0x11)]
        streams.symbol(channel_samples(chan, symbol), marker=(n == 0), between=between)
    return streams


def opposite_sums():
    rng = np.random.default_rng(117)
    weights = np.zeros(40, complex)
    weights[:20] = 1.1
    weights[20:32] = -1.72 + 0.05j
    streams = Streams()
    streams.packet(register_write(0x00, [0b001]))
    for packet in weight_packets(weights):
        streams.packet(packet)
    for n in range(20):
        samples = []
        for _ in range(4):
            values = 16384 + rng.integers(-1200, 1200, size=4)
            samples.append(((int(values[0]), int(values[1])), (int(values[2]), int(values[3]))))
        streams.symbol(samples, marker=(n == 0))
    return streams


def skew_realign():
    chan = channel.Troposcatter(seed=18)
    rng = np.random.default_rng(118)
    frames = [channel_samples(chan, symbol) for symbol in chan.symbols(130)]
    streams = Streams()
    for frame, samples in enumerate(frames):
        early = [2]
        late = [0, 1, 3]
        streams.symbol(samples, marker=frame in (0, 100), branches=early)
        if frame >= 10:
            streams.symbol(samples, marker=(frame == 100), branches=late)
    return streams


def interrupted_packets(first_symbol):
    """Transfers of the reset case's state writes, by the symbol they precede.

    Twelve forward-predictor words, every other one from tap 7 column 7 of the first half of
    the filter, go out at three transfers a symbol. Words at consecutive bank addresses share a
    packet, and every word keeps the symbol that it has in one packet of twelve.
    """
    words = [(1000 * k, -1000 * k) for k in range(12)]
    addresses = []
    for index in range(len(words)):
        tap, column = divmod(70 + 2 * index, 9)
        addresses.append(copy_address(PLAN.cur("A") + 9 * onelane.lane_tap((0, tap)) + column, 0))
    runs = []
    for index, address in enumerate(addresses):
        if runs and address == addresses[index - 1] + 1:
            runs[-1].append(index)
        else:
            runs.append([index])
    chunks = {}
    for run in runs:
        header = state_write(addresses[run[0]], [])[0]
        chunks.setdefault(first_symbol + (1 + 2 * run[0]) // 3, []).append((header[0], 0, header[1]))
        for index in run:
            real, imag = words[index]
            last = 1 if index == run[-1] else 0
            chunks.setdefault(first_symbol + (1 + 2 * index) // 3, []).append((CONFIG, 0, real & 0xFFFFFF))
            chunks.setdefault(first_symbol + (2 + 2 * index) // 3, []).append((CONFIG, last, imag & 0xFFFFFF))
    return chunks


def reset_case():
    rng = np.random.default_rng(119)
    chan = channel.Troposcatter(seed=19)
    before = Streams()
    for b, count in {0: 0, 1: 3, 2: 5, 3: 1}.items():
        before.search(count, rng, branches=[b])
    chunks = interrupted_packets(7)
    for n, symbol in enumerate(chan.symbols(16)):
        for tuser, last, data in chunks.get(n, []):
            before.branches[0].append(transfer(tuser, last, data))
        before.symbol(channel_samples(chan, symbol), marker=(n == 0))

    after = Streams()
    for value in (0x00000011, 0x00000022, 0x00000033):
        after.branches[0].append(transfer(CONFIG, 0, value))
    for b, count in {0: 2, 1: 0, 2: 4, 3: 1}.items():
        after.search(count, rng, branches=[b])
    after.packet(register_write(0x00, [0b011]))
    for n, symbol in enumerate(chan.symbols(20)):
        after.symbol(channel_samples(chan, symbol), marker=(n == 0))
    # a register that memory BIST must keep, and the first sample of a symbol whose second never
    # comes, so that memory BIST starts while the engine waits between the two samples
    after.packet(register_write(0x04, [program.GAMMA_MAX_W24 + 1]))
    for b in range(4):
        after.branches[b].append(transfer(0, 0, sample_word((1000 * (b + 1), -1000 * (b + 1)))))
    return before, after


def drain_case():
    """Traffic after memory BIST stopped in its drain: the weights again, then symbols from a frame marker."""
    rng = np.random.default_rng(120)
    chan = channel.Troposcatter(seed=20)
    weights = pretrained_weights(chan)
    streams = Streams()
    for packet in weight_packets(weights):
        streams.packet(packet)
    for index in (0x11, 0x12, 0x04, 0x00):
        streams.packet(status_request(index))
    streams.search(3, rng)
    for n, symbol in enumerate(chan.symbols(16)):
        if n in (1, 6, 15):
            streams.packet(status_request(0x11))
            streams.packet(status_request(0x12))
        streams.symbol(channel_samples(chan, symbol), marker=(n == 0))
    return streams


CASES = {
    "virus": virus,
    "paced": paced,
    "qam16": qam16,
    "rescue": rescue,
    "late_config": late_config,
    "opposite_sums": opposite_sums,
    "bist": bist,
    "skew_realign": skew_realign,
    "status": status,
}


def main():
    names = sys.argv[1:] or list(CASES) + ["reset"]
    for name in names:
        folder = OUT / name
        if folder.exists():
            shutil.rmtree(folder)
        if name == "reset":
            before, after = reset_case()
            sym_b, _ = write_case(folder / "before", before, reset_after=8)
            model = SahandEqModel(LANES, built=BUILT, training_mode=False)
            sym_a, st_a = write_case(folder / "after", after, model=model)
            # memory BIST stopped in its drain after after/: as a reset, with the registers kept
            model.bist_exit()
            sym_d, st_d = write_case(folder / "drain", drain_case(), model=model)
            print("%-14s before %d symbols (reset after 8), after %d symbols %d status, drain %d symbols %d status"
                  % (name, len(sym_b), len(sym_a), len(st_a), len(sym_d), len(st_d)))
            continue
        symbols, status_beats = write_case(folder, CASES[name]())
        rescued = sum((beat >> 57) & 1 for beat in symbols)
        print("%-14s %3d symbols %3d status beats, %d rescue flags" % (name, len(symbols), len(status_beats), rescued))


if __name__ == "__main__":
    main()
