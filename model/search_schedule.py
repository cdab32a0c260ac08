#!/usr/bin/env python3
import json
import pathlib
import random
import sys
import time
from multiprocessing import Pool

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import program  # noqa: E402
import schedule  # noqa: E402
from engine import Geometry  # noqa: E402

THREADS = 2
TAILS = [3, 7, 11, 15, 19]
FLIPPABLE = ("B", "C", "Q", "BETA", "U", "EB", "BC", "GG")


def evaluate(choices):
    geometry = Geometry(2)
    try:
        plan = program.Plan(**json.loads(json.dumps(choices)))
        problem = plan.check_space() or plan.check_rows()
        if problem:
            return None, choices, problem
        segments = program.segments(2, plan)
        lengths = {}
        for name in program.SEGMENTS:
            lengths[name] = schedule.Scheduler(geometry, program.bias(plan)).run(segments[name])
            errors, _ = schedule.check(schedule.merge_rows(segments[name]), geometry)
            if errors:
                return None, choices, "%s: %s" % (name, errors[0])
    except schedule.ScheduleError as error:
        return None, choices, str(error)
    return sum(lengths.values()), choices, lengths


def defaults():
    plan = program.Plan()
    base = dict(plan.base)
    base.pop("PART")
    return dict(base=base, pad=dict(plan.pad), tail_rows=plan.tail_rows, other_rows=plan.other_rows, seed=plan.seed,
                noise=plan.noise, bcp_slot=plan.bcp_slot, early_u_store=plan.early_u_store,
                beta_update_slot=plan.beta_update_slot, w_slot=plan.w_slot, keep_u=plan.keep_u)


def candidate(rng):
    base = dict(program.Plan().base)
    base.pop("PART")
    for name in FLIPPABLE:
        if rng.random() < 0.15:
            base[name] = (base[name] + program.NEW) % 1024
    if rng.random() < 0.5:
        order = rng.sample(["GG", "U", "EB", "BC"], 4)
        position = 492
        for name in order:
            high = base[name] // program.NEW
            base[name] = position + program.NEW * high
            position += program.SIZES[name]
    pad = {name: rng.choice([0, 0, 0, 0, 1]) for name in ("X", "G", "B", "Q", "BETA")}
    extra = rng.choice([0, 0, 1, 2])
    others = [row for row in range(20) if row not in TAILS]
    picks = rng.sample(others, extra)
    rest = [row for row in others if row not in picks]
    rest.sort(reverse=rng.random() < 0.7)
    choice = dict(base=base, pad=pad, beta_update_slot=rng.choice([0, 1]), w_slot=rng.choice([0, 1]),
                  bcp_slot=rng.choice([0, 1, 1]), tail_rows=TAILS + picks, other_rows=rest,
                  early_u_store=rng.random() < 0.7)
    if rng.random() < 0.6:
        choice.update(seed=rng.randrange(1, 10 ** 6), noise=rng.choice([300, 1000, 2000, 4000]))
    return choice


def mutate(rng, choice):
    out = json.loads(json.dumps(choice))
    kind = rng.randrange(6)
    if kind == 0:
        out["seed"] = rng.randrange(1, 10 ** 6)
        out["noise"] = rng.choice([300, 600, 1000, 1500, 2000])
    elif kind == 1:
        name = rng.choice(FLIPPABLE)
        out["base"][name] = (out["base"][name] + program.NEW) % 1024
    elif kind == 2:
        rows = out["other_rows"]
        i = rng.randrange(len(rows) - 1)
        rows[i], rows[i + 1] = rows[i + 1], rows[i]
    elif kind == 3:
        name = rng.choice(list(out["pad"]))
        out["pad"][name] = 1 - out["pad"][name]
    elif kind == 4:
        out["early_u_store"] = not out.get("early_u_store", True)
    else:
        out["keep_u"] = not out.get("keep_u", False)
    return out


def refine(start, seconds, rng):
    best_total, _, _ = evaluate(start)
    best = start
    deadline = time.time() + seconds
    with Pool(THREADS) as pool:
        while time.time() < deadline:
            choices = [mutate(rng, best) for _ in range(20)]
            for total, choice, lengths in pool.map(evaluate, choices, chunksize=2):
                if total is not None and total <= best_total:
                    best_total, best = total, choice
    return best_total, best


def main():
    if len(sys.argv) > 3 and sys.argv[1] == "refine":
        start = json.load(open(sys.argv[2])) if sys.argv[2] != "-" else defaults()
        total, choice = refine(start, float(sys.argv[3]), random.Random(int(sys.argv[4]) if len(sys.argv) > 4 else 1))
        print(total, json.dumps(choice))
        return
    seconds = float(sys.argv[1]) if len(sys.argv) > 1 else 60
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    best = []
    deadline = time.time() + seconds
    with Pool(THREADS) as pool:
        while time.time() < deadline:
            choices = [candidate(rng) for _ in range(40)]
            results = pool.map(evaluate, choices, chunksize=4)
            best += [r for r in results if r[0] is not None]
            best.sort(key=lambda r: r[0])
            best = best[:5]
    for total, choice, lengths in best:
        print(total, lengths, json.dumps(choice))


if __name__ == "__main__":
    main()
