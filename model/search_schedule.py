#!/usr/bin/env python3
import json
import random
import sys
from multiprocessing import Pool

import program
import schedule
from engine import Geometry

PATTERNS = {
    "halves": lambda: [(row, 0 if row < 10 else 1) for row in range(20)],
    "halves_interleaved": lambda: [pair for low in range(10) for pair in ((low, 0), (low + 10, 1))],
    "alternate": lambda: [(row, row % 2) for row in range(20)],
    "slot1": lambda: [(row, 1) for row in range(20)],
    "slot0": lambda: [(row, 0) for row in range(20)],
    "split12": lambda: [pair for low in range(12) for pair in ((low, 0),)] + [(row, 1) for row in range(12, 20)],
    "split8": lambda: [(row, 0) for row in range(8)] + [(row, 1) for row in range(8, 20)],
    "high_first": lambda: [(row, 1) for row in range(10, 20)] + [(row, 0) for row in range(10)],
    "high_first_12": lambda: [(row, 1) for row in range(12, 20)] + [(row, 0) for row in range(12)],
    "high_first_8": lambda: [(row, 1) for row in range(8, 20)] + [(row, 0) for row in range(8)],
    "down_halves": lambda: [pair for low in reversed(range(10)) for pair in ((low + 10, 1), (low, 0))],
    "down_alternate": lambda: [(row, row % 2) for row in reversed(range(20))],
    "down_slot1": lambda: [(row, 1) for row in reversed(range(20))],
    "down_slot0": lambda: [(row, 0) for row in reversed(range(20))],
}
ORDERS = {
    "natural": list(range(20)),
    "tails": [3, 0, 7, 2, 11, 4, 15, 6, 19, 8, 1, 10, 5, 12, 9, 14, 13, 16, 17, 18],
}


def make_plan(choice):
    plan = program.Plan()
    plan.x_order = list(ORDERS[choice["order"]])
    plan.gain_slots = PATTERNS[choice["gain"]]()
    plan.b_slots = PATTERNS[choice["b"]]()
    plan.pad = dict(choice["pad"])
    for name, flip in choice.get("flip", {}).items():
        if flip:
            plan.base[name] = (plan.base[name] + 512) % 1024
    if choice.get("flip", {}).get("U"):
        plan.base["PART"] = (plan.base["PART"] + 512) % 1024
    for name in ("early_split", "beta_scale", "q_scale", "early_beta_slot", "q_slot", "beta_slot", "beta_update_slot", "w_slot"):
        setattr(plan, name, choice[name])
    for label, value in choice.get("bias", {}).items():
        plan.extra_bias[label] = value
    return plan


def evaluate(choice):
    geometry = Geometry(2)
    plan = make_plan(choice)
    segments = program.segments(2, plan)
    rng = random.Random(choice["seed"]) if choice["seed"] else None
    total = 0
    lengths = {}
    try:
        for name in program.SEGMENTS:
            lengths[name] = schedule.Scheduler(geometry, program.bias(plan), rng).run(segments[name])
            total += lengths[name]
    except schedule.ScheduleError as error:
        return None, choice, str(error)
    return total, choice, lengths


def random_choice(rng):
    return dict(
        order="natural",
        gain=rng.choice(["down_slot1", "down_slot1", "down_halves"]),
        b=rng.choice(["down_slot0", "down_slot0", "slot0"]),
        flip={name: rng.random() < 0.15 for name in ("Q", "BETA", "W", "U", "EB", "GG")},
        bias={label: rng.choice([0, 0, 300, 3000]) for label in ("u store", "gain heads", "beta c_p",
                                                                  "Q term vector", "c_p")},
        pad={name: rng.choice([0, 1, 1]) for name in ("B0", "B1", "G0", "G1", "Q", "BETA")},
        beta_scale="rls",
        q_scale=rng.choice(["early", "rls"]),
        early_split=rng.choice([4, 5]),
        early_beta_slot=rng.choice([0, 1]),
        q_slot=1,
        beta_slot=rng.choice([0, 1]),
        beta_update_slot=rng.choice([0, 1]),
        w_slot=rng.choice([0, 1]),
        seed=rng.choice([0, rng.randrange(1, 10 ** 6), rng.randrange(1, 10 ** 6)]),
    )


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 100
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 7)
    choices = [random_choice(rng) for _ in range(count)]
    with Pool(2) as pool:
        results = pool.map(evaluate, choices, chunksize=4)
    good = sorted((r for r in results if r[0] is not None), key=lambda r: r[0])
    print("valid %d of %d" % (len(good), count))
    for total, choice, lengths in good[:5]:
        print(total, lengths, json.dumps(choice))


if __name__ == "__main__":
    main()
