#!/usr/bin/env python3
import sys

import numpy as np

import arith
import channel
import equalizer
import layout
import program
from ftf_float import FloatFtf


PREAMBLE = 48
DELAY = 2


def acquire(chan):
    """Weights from a double-precision RLS on a short preamble of known symbols."""
    ftf = FloatFtf(program.LAMBDA, program.DELTA)
    known = chan.symbols(PREAMBLE)
    previous = 0
    for n in range(PREAMBLE):
        x = chan.step(known[n])
        xi = np.zeros(layout.CHANNELS, complex)
        for (b, s), c in layout.SAMPLE_CHANNEL.items():
            xi[c] = complex(*channel.to_s16(x[b, s])) / 32768
        xi[layout.DECISION_CHANNEL] = previous / 2
        ftf.shift(xi)
        desired = known[n - DELAY] if n >= DELAY else 0
        ftf.update(desired - ftf.filter())
        previous = desired
    return ftf.w


def quantized(weights):
    out = {}
    for index, value in enumerate(weights):
        out[(index // 20, index % 20)] = (int(round(value.real * 2 ** 20)), int(round(value.imag * 2 ** 20)))
    return out


def reload_predictors(engine):
    """Write the default state into every bank word except the weights."""
    m, plan = engine.machine, engine.plan
    kept = {}
    for lane in range(engine.geometry.lanes):
        for copy in (0, program.NEW):
            for tap in range(20):
                la = (plan.cur("W") + copy + tap) % 1024
                kept[(lane, la)] = tuple(int(v) for v in m.read_word(lane, la, 1))
    for bank in range(8):
        for row in range(256):
            m.banks[bank, row] = arith.unpack_w24(m.defaults(bank, row))
    for (lane, la), value in kept.items():
        m.write_word(lane, la, 1, value)


def run(seed=3, symbols=600, block=25, reload=False):
    chan = channel.Troposcatter(seed=seed)
    start = quantized(acquire(chan))
    chan.signal_power = chan.noise_power = 0.0
    engine = equalizer.Engine(weights=start)
    weights = np.array([complex(*start[(i // 20, i % 20)]) / 2 ** 20 for i in range(layout.TAPS)])
    ftf = FloatFtf(program.LAMBDA, program.DELTA, weights)

    sent = chan.symbols(symbols)
    fixed_error, float_error, difference, decisions, rescued = [], [], [], [], []
    previous = 0
    for n in range(symbols):
        x = chan.step(sent[n])
        samples = [(channel.to_s16(x[b, 0]), channel.to_s16(x[b, 1])) for b in range(4)]
        soft, _, was_rescued = engine.symbol(samples)
        rescued.append(was_rescued)
        if was_rescued and reload:
            reload_predictors(engine)
        y = complex(*soft) / 32768
        decision = complex(*engine.decision) / 32768

        # float recursion on the same regressor and decisions
        xi = np.zeros(layout.CHANNELS, complex)
        for (b, s), c in layout.SAMPLE_CHANNEL.items():
            xi[c] = complex(*samples[b][s]) / 32768
        xi[layout.DECISION_CHANNEL] = previous / 2
        ftf.shift(xi)
        y_float = ftf.filter()
        ftf.update(decision - y_float)
        previous = decision

        fixed_error.append(abs(decision - y) ** 2)
        float_error.append(abs(decision - y_float) ** 2)
        difference.append(abs(y - y_float))
        decisions.append(decision)

    # decision delay and rotation against the sent symbols
    best = None
    for delay in range(6):
        for turn in range(4):
            rotation = 1j ** turn
            wrong = sum(abs(decisions[n] - rotation * sent[n - delay]) > 0.1 for n in range(100, symbols))
            if best is None or wrong < best[0]:
                best = (wrong, delay, turn)
    snr = 10 * np.log10(chan.signal_power / chan.noise_power)
    level = np.sqrt(chan.signal_power / (8 * symbols))
    wrong_by_range = []
    _, delay, turn = best
    for first in range(100, symbols, 500):
        last = min(first + 500, symbols)
        wrong = sum(abs(decisions[n] - 1j ** turn * sent[n - delay]) > 0.1 for n in range(first, last))
        wrong_by_range.append((first, last, wrong, sum(rescued[first:last])))
    return dict(fixed=fixed_error, float=float_error, difference=difference, best=best, snr=snr,
                level=level, rescues=engine.rescues, acc=engine.machine.max_acc / 2 ** 47, block=block,
                first_rescue=rescued.index(True) if any(rescued) else None, ranges=wrong_by_range)


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 3
    symbols = int(sys.argv[2]) if len(sys.argv) > 2 else 600
    reload = len(sys.argv) > 3 and sys.argv[3] == "reload"
    result = run(seed, symbols, reload=reload)
    block = result["block"]
    print("seed %d, %d symbols, SNR per branch %.1f dB, signal RMS %.3f%s"
          % (seed, symbols, result["snr"], result["level"], ", predictors reloaded on rescue" if reload else ""))
    print("%-12s %12s %12s %14s" % ("symbols", "fixed dB", "float dB", "max |y-y_f|"))
    for start in range(0, symbols, block):
        fixed = np.mean(result["fixed"][start:start + block])
        flt = np.mean(result["float"][start:start + block])
        diff = np.max(result["difference"][start:start + block])
        print("%4d-%-7d %12.1f %12.1f %14.2e" % (start, start + block - 1, 10 * np.log10(fixed), 10 * np.log10(flt), diff))
    wrong, delay, turn = result["best"]
    print("decision errors after symbol 100: %d of %d (delay %d, rotation %d x 90 deg)"
          % (wrong, symbols - 100, delay, turn))
    for first, last, wrong, rescues in result["ranges"]:
        print("symbols %d-%d: %d decision errors, %d rescues" % (first, last - 1, wrong, rescues))
    print("rescues %d, first at symbol %s, largest accumulator %.4f of range"
          % (result["rescues"], result["first_rescue"], result["acc"]))


if __name__ == "__main__":
    main()
