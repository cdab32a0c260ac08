#!/usr/bin/env python3
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import arith  # noqa: E402

OUT = ROOT / "tests" / "cases" / "arith"

S16_EDGES = [-(1 << 15), -(1 << 15) + 1, -1, 0, 1, (1 << 15) - 1]
W24_EDGES = [-(1 << 23), -(1 << 23) + 1, -1, 0, 1, (1 << 23) - 1]


def recip_inputs(rng):
    values = {0, 1, 2, 3, arith.W24_MAX, arith.W24_MAX - 1, -1, -2, -(1 << 23), -(1 << 23) + 1}
    values.update(-rng.randrange(1, 1 << 23) for _ in range(40))

    # every shift value
    for shift in range(23):
        low = 1 << (22 - shift)
        high = (1 << (23 - shift)) - 1
        values.update({low, low + 1, high, high - 1})
        values.update(rng.randrange(low, high + 1) for _ in range(20))

    # seed table boundaries at every shift
    for shift in range(17):
        for index in range(64):
            m = (64 + index) << 16
            for delta in (-1, 0, 1):
                x = (m + delta) >> shift
                if 0 < x <= arith.W24_MAX:
                    values.add(x)

    # around the saturation threshold (result 8.0 at x = 2^17)
    values.update(range((1 << 17) - 8, (1 << 17) + 9))
    values.update(range(1, 257))
    values.update(rng.randrange(1, 1 << 23) for _ in range(1500))
    return sorted(values)


def write_recip(rng):
    lines = []
    for x in recip_inputs(rng):
        saturated, result = arith.recip(x)
        word = ((x & 0xFFFFFF) << 25) | (int(saturated) << 24) | result
        lines.append("%013x" % word)
    (OUT / "recip.hex").write_text("\n".join(lines) + "\n")
    return len(lines)


def s16(rng, edge_rate):
    if rng.random() < edge_rate:
        return rng.choice(S16_EDGES)
    return rng.randrange(-(1 << 15), 1 << 15)


def w24(rng, edge_rate):
    if rng.random() < edge_rate:
        return rng.choice(W24_EDGES)
    return rng.randrange(-(1 << 23), 1 << 23)


def element(rng, style):
    if style == "extreme":
        a = (-(1 << 15), -(1 << 15))
        b = (-(1 << 23), -(1 << 23))
        flags = dict(e=3, one=False, conj_a=rng.random() < 0.5, conj_b=rng.random() < 0.5, neg=False)
        return a, b, flags
    if style == "small":
        a = (rng.randrange(-64, 64), rng.randrange(-64, 64))
        b = (rng.randrange(-4096, 4096), rng.randrange(-4096, 4096))
    else:
        a = (s16(rng, 0.15), s16(rng, 0.15))
        b = (w24(rng, 0.15), w24(rng, 0.15))
    flags = dict(
        e=rng.randrange(4),
        one=rng.random() < 0.12,
        conj_a=rng.random() < 0.5,
        conj_b=rng.random() < 0.5,
        neg=rng.random() < 0.5,
    )
    return a, b, flags


def line(valid, first, last, add_en, a, b, addend, flags, result):
    control = (
        (valid << 15) | (first << 14) | (last << 13) | (add_en << 12)
        | (int(flags["one"]) << 11) | (int(flags["conj_a"]) << 10)
        | (int(flags["conj_b"]) << 9) | (int(flags["neg"]) << 8) | flags["e"]
    )
    if result is None:
        acc_word = 0
        result_word = 0
    else:
        acc_word = arith.pack(result, 48)
        result_word = arith.pack_w24(arith.c_acc_to_w24(result))
    return "%04x%08x%012x%012x%024x%012x" % (
        control, arith.pack_s16(a), arith.pack_w24(b), arith.pack_w24(addend), acc_word, result_word)


def bubble(rng):
    a, b, flags = element(rng, "random")
    addend = (w24(rng, 0.1), w24(rng, 0.1))
    return line(0, rng.randrange(2), rng.randrange(2), rng.randrange(2), a, b, addend, flags, None)


def write_mac(rng):
    lines = []
    rows = 0
    while len(lines) < 6000:
        style = rng.choices(["random", "small", "extreme"], weights=[8, 2, 1])[0]
        each = rng.random() < 0.2
        count = rng.choice([1, 2, 3, 4, 5, 8, 9, 20, 31]) if style != "extreme" else 31
        add_en = rng.random() < 0.6
        acc = (0, 0)
        for k in range(count):
            a, b, flags = element(rng, style)
            first = each or k == 0
            last = each or k == count - 1
            addend = (w24(rng, 0.2), w24(rng, 0.2))
            if first:
                acc = arith.c_w24_to_acc(addend) if add_en else (0, 0)
            acc = arith.mac(acc, a, b, **flags)
            lines.append(line(1, int(first), int(last), int(add_en), a, b, addend, flags, acc if last else None))
            if rng.random() < 0.05:
                lines.append(bubble(rng))
        rows += 1

    # rounding ties and saturation of the word result
    plain = dict(e=0, one=False, conj_a=False, conj_b=False, neg=False)
    for addend_value in [0, 1, -1, 5, -6, arith.W24_MAX, -(1 << 23)]:
        for tail in [1 << 14, -(1 << 14), (1 << 14) - 1, -(1 << 14) - 1, 3 << 14, -(3 << 14)]:
            addend = (addend_value, -addend_value - 1)
            acc = arith.mac(arith.c_w24_to_acc(addend), (1, 0), (tail, -tail), **plain)
            lines.append(line(1, 1, 1, 1, (1, 0), (tail, -tail), addend, plain, acc))
    big = dict(e=3, one=False, conj_a=False, conj_b=False, neg=False)
    for sign in (1, -1):
        acc = arith.mac((0, 0), ((1 << 15) - 1, 0), (sign * arith.W24_MAX, -sign * arith.W24_MAX), **big)
        lines.append(line(1, 1, 1, 0, ((1 << 15) - 1, 0), (sign * arith.W24_MAX, -sign * arith.W24_MAX), (0, 0), big, acc))
    (OUT / "mac.hex").write_text("\n".join(lines) + "\n")
    return len(lines), rows


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    recip_count = write_recip(random.Random(2301))
    mac_count, rows = write_mac(random.Random(2302))
    print("recip.hex: %d cases" % recip_count)
    print("mac.hex: %d lines, %d rows" % (mac_count, rows))


if __name__ == "__main__":
    main()
