#!/usr/bin/env python3
import sys

import numpy as np

import layout
from ftf_float import DirectRls, FloatFtf


def relative(a, b):
    scale = max(np.max(np.abs(b)), 1e-30)
    return float(np.max(np.abs(np.asarray(a) - np.asarray(b))) / scale)


def run(symbols=300, seed=5, lam=1 - 2 ** -6, delta=0.05, corrupt=None):
    rng = np.random.default_rng(seed)
    qpsk = (rng.choice([-1, 1], symbols + 8) + 1j * rng.choice([-1, 1], symbols + 8)) / np.sqrt(2)
    path = (rng.normal(size=(4, 2, 3)) + 1j * rng.normal(size=(4, 2, 3))) / np.sqrt(6)

    ftf = FloatFtf(lam, delta)
    rls = DirectRls(lam, delta)
    worst = dict(error=0.0, gain=0.0, weights=0.0, conversion=0.0)
    previous = 0
    for n in range(symbols):
        xi = np.zeros(layout.CHANNELS, complex)
        for branch in range(4):
            for sample in range(2):
                taps = path[branch, sample]
                value = sum(taps[j] * qpsk[n + 8 - j] for j in range(3))
                value += 0.05 * (rng.normal() + 1j * rng.normal())
                xi[layout.SAMPLE_CHANNEL[(branch, sample)]] = value
        xi[layout.DECISION_CHANNEL] = previous
        ftf.shift(xi)
        if corrupt is not None and n == corrupt:
            ftf.beta[0, 0] *= 1.001
        desired = qpsk[n + 7]

        y = ftf.filter()
        error = desired - y
        ftf.update(error)
        _, rls_error = rls.step(ftf.regressor(), desired)

        worst["error"] = max(worst["error"], abs(error - rls_error) / max(abs(rls_error), 1e-3))
        worst["gain"] = max(worst["gain"], relative(ftf.c, rls.c))
        worst["weights"] = max(worst["weights"], relative(ftf.w, rls.w))
        worst["conversion"] = max(worst["conversion"], abs(ftf.g - rls.g) / rls.g)
        previous = desired
    return worst


def main():
    limit = 1e-8
    good = run()
    bad = run(corrupt=150)
    for name in good:
        print("%-11s clean %.2e   corrupted beta at symbol 150 %.2e" % (name, good[name], bad[name]))
    passed = all(v < limit for v in good.values())
    detected = any(v >= limit for v in bad.values())
    print("FTF against direct RLS: %s (limit %.0e, corruption %s)"
          % ("PASS" if passed else "FAIL", limit, "detected" if detected else "NOT detected"))
    return 0 if passed and detected else 1


if __name__ == "__main__":
    sys.exit(main())
