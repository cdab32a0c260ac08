#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import channel
import equalizer
import layout
import program
from ftf_float import DirectRls, FloatFtf


PREAMBLE = 200
DELAY = 2
BLOCK = 500
MARGIN_DB = 1.0


def regressor_entries(samples, previous):
    xi = np.zeros(layout.CHANNELS, complex)
    for (b, s), c in layout.SAMPLE_CHANNEL.items():
        xi[c] = complex(*samples[b][s]) / 32768
    xi[layout.DECISION_CHANNEL] = previous / 2
    return xi


def acquire(chan, preamble=PREAMBLE):
    """Weights from a double-precision RLS on a preamble of known symbols."""
    ftf = FloatFtf(program.LAMBDA, program.DELTA)
    known = chan.symbols(preamble)
    previous = 0
    for n in range(preamble):
        x = chan.step(known[n])
        samples = [(channel.to_s16(x[b, 0]), channel.to_s16(x[b, 1])) for b in range(4)]
        ftf.shift(regressor_entries(samples, previous))
        desired = known[n - DELAY] if n >= DELAY else 0
        ftf.update(desired - ftf.filter())
        previous = desired
    return ftf.w


def quantized(weights):
    out = {}
    for index, value in enumerate(weights):
        out[(index // 20, index % 20)] = (int(round(value.real * 2 ** 20)), int(round(value.imag * 2 ** 20)))
    return out


def run(seed=3, symbols=2000, qam16=False, snr_db=15.0, rescue=True, preamble=PREAMBLE):
    chan = channel.Troposcatter(seed=seed, snr_db=snr_db, qam16=qam16)
    start = quantized(acquire(chan, preamble))
    chan.signal_power = chan.noise_power = 0.0
    engine = equalizer.Engine(lanes=1, weights=start)
    engine.machine.qam16 = qam16
    engine.machine.rescue_enable = rescue
    weights = np.array([complex(*start[(i // 20, i % 20)]) / 2 ** 20 for i in range(layout.TAPS)])

    # direct RLS on the engine's regressor and decisions
    rls = DirectRls(program.LAMBDA, program.DELTA, weights)
    taps = FloatFtf(program.LAMBDA, program.DELTA)

    sent = chan.symbols(symbols)
    fixed_error, rls_error, wrong, rescued, gamma = [], [], [], [], []
    previous = 0
    for n in range(symbols):
        x = chan.step(sent[n])
        samples = [(channel.to_s16(x[b, 0]), channel.to_s16(x[b, 1])) for b in range(4)]
        soft, _, was_rescued = engine.symbol(samples)
        rescued.append(was_rescued)
        gamma.append(engine.machine.gamma_register / 2 ** 20)
        y = complex(*soft) / 32768
        decision = complex(*engine.decision) / 32768

        taps.shift(regressor_entries(samples, previous))
        y_rls, _ = rls.step(taps.regressor(), decision)
        previous = decision

        fixed_error.append(abs(decision - y) ** 2)
        rls_error.append(abs(decision - y_rls) ** 2)
        wrong.append(n >= DELAY and abs(decision - sent[n - DELAY]) > 0.1)

    blocks = []
    for first in range(0, symbols, BLOCK):
        last = min(first + BLOCK, symbols)
        fixed = 10 * np.log10(np.mean(fixed_error[first:last]))
        direct = 10 * np.log10(np.mean(rls_error[first:last]))
        blocks.append((first, last, fixed, direct, sum(rescued[first:last]), sum(wrong[first:last])))
    rescue_at = [n for n, flag in enumerate(rescued) if flag]
    wrong_at = [n for n, flag in enumerate(wrong) if flag]
    return dict(blocks=blocks, rescues=rescue_at, errors=len(wrong_at), wrong_at=wrong_at, acc=engine.machine.max_acc / 2 ** 47,
                gamma=min(gamma),
                snr=10 * np.log10(chan.signal_power / chan.noise_power),
                level=np.sqrt(chan.signal_power / (8 * symbols)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seed", type=int, nargs="?", default=3)
    parser.add_argument("symbols", type=int, nargs="?", default=2000)
    parser.add_argument("--qam16", action="store_true")
    parser.add_argument("--snr", type=float, default=15.0, help="SNR per branch for unit path power, dB")
    parser.add_argument("--preamble", type=int, default=PREAMBLE)
    parser.add_argument("--no-rescue", action="store_true")
    args = parser.parse_args()

    result = run(args.seed, args.symbols, args.qam16, args.snr, not args.no_rescue, args.preamble)
    print("seed %d, %d symbols %s, SNR per branch %.1f dB, signal RMS %.3f, rescue %s"
          % (args.seed, args.symbols, "16-QAM" if args.qam16 else "QPSK", result["snr"], result["level"],
             "disabled" if args.no_rescue else "enabled"))
    print("%-12s %10s %10s %8s %8s %8s" % ("symbols", "engine dB", "RLS dB", "diff dB", "rescues", "errors"))
    worst = 0.0
    for first, last, fixed, direct, rescues, wrong in result["blocks"]:
        worst = max(worst, fixed - direct)
        print("%5d-%-6d %10.2f %10.2f %8.2f %8d %8d" % (first, last - 1, fixed, direct, fixed - direct, rescues, wrong))
    rescues = result["rescues"]
    gaps = np.diff(rescues) if len(rescues) > 1 else []
    print("rescues %d, first at symbol %s, shortest gap %s, largest accumulator %.4f of range"
          % (len(rescues), rescues[0] if rescues else None, min(gaps) if len(gaps) else None, result["acc"]))
    print("smallest conversion factor passing the rescue test %.3f" % result["gamma"])
    wrong_at = result["wrong_at"]
    print("decision errors after the preamble: %d%s" % (result["errors"], ", symbols %d to %d" % (wrong_at[0], wrong_at[-1]) if wrong_at else ""))
    passed = result["errors"] == 0 and worst <= MARGIN_DB
    print("worst block %.2f dB above the direct RLS (limit %.1f dB): %s" % (worst, MARGIN_DB, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
