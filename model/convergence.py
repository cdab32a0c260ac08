#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import channel
import engine
import equalizer
import layout
import program
import training
from ftf_float import DirectRls, FloatFtf


PREAMBLE = 200
DELAY = 2
TRAIN_DELAY = 4
TRAIN_SEED = 0x4B3D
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


def sliced(value, qam16):
    levels = [engine.slice_level(int(np.floor(part * 2 ** 20)), qam16) for part in (value.real, value.imag)]
    return complex(*(engine.level_value(level, qam16) for level in levels)) / 32768


def train_run(seed=3, symbols=2000, qam16=False, snr_db=15.0, rescue=True, length=300, delay=4,
              train_seed=TRAIN_SEED):
    """Start from reset: training on the preamble, then decision-directed.

    The transmitter sends the preamble from symbol 0 and random symbols after it. The direct RLS
    starts from the default weights and takes the engine's regressor, zero error in hold symbols,
    the reference in training symbols and the engine's decisions after them.
    """
    chan = channel.Troposcatter(seed=seed, snr_db=snr_db, qam16=qam16)
    reference = [complex(*(engine.level_value(level, qam16) for level in levels)) / 32768
                 for levels in training.preamble(train_seed, length, qam16)]
    sent = np.concatenate([reference, chan.symbols(max(symbols - length, 0))])[:symbols]

    eq = equalizer.Engine(lanes=1)
    eq.machine.qam16 = qam16
    eq.machine.rescue_enable = rescue
    eq.training = training.Training()
    eq.training.write(length | (delay << training.DELAY_SHIFT) | (train_seed << training.SEED_SHIFT))
    rls = DirectRls(program.LAMBDA, program.DELTA, eq.weights())
    taps = FloatFtf(program.LAMBDA, program.DELTA)

    trained = delay + length
    fixed_error, rls_error, wrong, rls_wrong, rescued, gamma, phases = [], [], [], [], [], [], []
    previous = 0
    for n in range(symbols):
        x = chan.step(sent[n])
        samples = [(channel.to_s16(x[b, 0]), channel.to_s16(x[b, 1])) for b in range(4)]
        soft, _, was_rescued = eq.symbol(samples)
        rescued.append(was_rescued)
        phases.append(eq.phase)
        gamma.append(eq.machine.gamma_register / 2 ** 20)
        y = complex(*soft) / 32768
        decision = complex(*eq.decision) / 32768

        taps.shift(regressor_entries(samples, previous))
        x_rls = taps.regressor()
        if eq.phase == training.HOLD:
            desired, previous = None, 0
        elif eq.phase == training.TRAIN:
            desired = previous = reference[n - delay]
        else:
            desired = previous = decision
        y_rls = np.vdot(rls.w, x_rls)
        rls.step(x_rls, y_rls if desired is None else desired)

        target = decision if desired is None else desired
        fixed_error.append(abs(target - y) ** 2)
        rls_error.append(abs(target - y_rls) ** 2)
        wrong.append(n >= trained and abs(decision - sent[n - delay]) > 0.1)
        rls_wrong.append(n >= trained and abs(sliced(y_rls, qam16) - sent[n - delay]) > 0.1)

    blocks = []
    edges = [0, delay, trained] + list(range(trained + BLOCK, symbols, BLOCK)) + [symbols]
    for first, last in zip(edges[:-1], edges[1:]):
        if last <= first:
            continue
        fixed = 10 * np.log10(np.mean(fixed_error[first:last]))
        direct = 10 * np.log10(np.mean(rls_error[first:last]))
        blocks.append((first, last, fixed, direct, sum(rescued[first:last]), sum(wrong[first:last]),
                       sum(rls_wrong[first:last])))
    rescue_at = [n for n, flag in enumerate(rescued) if flag]
    wrong_at = [n for n, flag in enumerate(wrong) if flag]
    return dict(blocks=blocks, rescues=rescue_at, errors=len(wrong_at), wrong_at=wrong_at,
                rls_errors=sum(rls_wrong), acc=eq.machine.max_acc / 2 ** 47, gamma=min(gamma),
                trained=trained, phases=phases,
                snr=10 * np.log10(chan.signal_power / chan.noise_power),
                level=np.sqrt(chan.signal_power / (8 * symbols)))


def train_main(args):
    result = train_run(args.seed, args.symbols, args.qam16, args.snr, not args.no_rescue, args.train,
                       args.delay, args.train_seed)
    trained = result["trained"]
    print("seed %d, %d symbols %s, SNR per branch %.1f dB, signal RMS %.3f, rescue %s"
          % (args.seed, args.symbols, "16-QAM" if args.qam16 else "QPSK", result["snr"], result["level"],
             "disabled" if args.no_rescue else "enabled"))
    print("from reset: TRAIN LENGTH %d, DELAY %d, SEED 0x%04X; hold symbols 0-%d, training %d-%d"
          % (args.train, args.delay, args.train_seed, args.delay - 1, args.delay, trained - 1))
    print("%-12s %10s %10s %8s %8s %8s %8s" % ("symbols", "engine dB", "RLS dB", "diff dB", "rescues", "errors",
                                               "RLS err"))
    worst = 0.0
    for first, last, fixed, direct, rescues, wrong, rls_wrong in result["blocks"]:
        if first >= trained:
            worst = max(worst, fixed - direct)
        print("%5d-%-6d %10.2f %10.2f %8.2f %8d %8d %8d"
              % (first, last - 1, fixed, direct, fixed - direct, rescues, wrong, rls_wrong))
    rescues = result["rescues"]
    gaps = np.diff(rescues) if len(rescues) > 1 else []
    print("rescues %d, first at symbol %s, shortest gap %s, largest accumulator %.4f of range"
          % (len(rescues), rescues[0] if rescues else None, min(gaps) if len(gaps) else None, result["acc"]))
    print("smallest conversion factor passing the rescue test %.3f" % result["gamma"])
    wrong_at = result["wrong_at"]
    print("decision errors after training: %d%s; direct RLS %d"
          % (result["errors"], ", symbols %d to %d" % (wrong_at[0], wrong_at[-1]) if wrong_at else "",
             result["rls_errors"]))
    passed = result["errors"] == 0 and worst <= MARGIN_DB
    print("worst block after training %.2f dB above the direct RLS (limit %.1f dB): %s"
          % (worst, MARGIN_DB, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seed", type=int, nargs="?", default=3)
    parser.add_argument("symbols", type=int, nargs="?", default=2000)
    parser.add_argument("--qam16", action="store_true")
    parser.add_argument("--snr", type=float, default=15.0, help="SNR per branch for unit path power, dB")
    parser.add_argument("--preamble", type=int, default=PREAMBLE)
    parser.add_argument("--no-rescue", action="store_true")
    parser.add_argument("--train", type=int, metavar="LENGTH",
                        help="start from reset and train LENGTH symbols instead of loading weights")
    parser.add_argument("--delay", type=int, default=TRAIN_DELAY, help="hold symbols of the training")
    parser.add_argument("--train-seed", type=lambda text: int(text, 0), default=TRAIN_SEED)
    args = parser.parse_args()
    if args.train is not None:
        return train_main(args)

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
