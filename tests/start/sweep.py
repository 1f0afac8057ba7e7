#!/usr/bin/env python3
import argparse
import importlib.util
import itertools
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))

POSITIONS = 256
ONE = 1 << 14
SINGULAR_LIMIT = 1e-3
RESOLVED_SEPARATION = 5
WEAK_SETS = ((0, 32, 64, 96), (0, 16, 32, 48), (0, 57, 142, 199))
WEAK_LEVELS = (12, 18, 21, 22, 25)
FAR_LEVELS = (22, 25)
RANDOM_SETS = 400
RANDOM_SEPARATION = 8

model = None


def load_model(folder):
    spec = importlib.util.spec_from_file_location("fpe_model", os.path.join(folder, "fpe_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# DELAY SETS
# Sets {0, a, b, c} whose start columns have a smallest singular value below the limit, relative
# to the largest, each turned so that the widest gap comes before its earliest delay.
def nearly_singular_sets(start):
    triples = np.array(list(itertools.combinations(range(1, POSITIONS), 3)))
    delays = np.concatenate([np.zeros((len(triples), 1), dtype=int), triples], axis=1)
    steering = np.exp(2j * np.pi * delays[:, :, None] * np.array(start)[None, None, :] / POSITIONS)
    values = np.linalg.svd(steering, compute_uv=False)
    chosen = delays[values[:, -1] < SINGULAR_LIMIT * values[:, 0]]
    sets = set()
    for row in chosen.tolist():
        gaps = [(row[(i + 1) % 4] - row[i]) % POSITIONS for i in range(4)]
        first = row[(gaps.index(max(gaps)) + 1) % 4]
        sets.add(tuple(sorted((d - first) % POSITIONS for d in row)))
    return sorted(sets)


def random_sets(count):
    rng = np.random.default_rng(2024)
    sets = []
    while len(sets) < count:
        row = [0] + sorted(int(d) for d in rng.choice(np.arange(1, POSITIONS), 3, replace=False))
        if separation(row) < RANDOM_SEPARATION:
            continue
        gaps = [(row[(i + 1) % 4] - row[i]) % POSITIONS for i in range(4)]
        first = row[(gaps.index(max(gaps)) + 1) % 4]
        sets.append(tuple(sorted((d - first) % POSITIONS for d in row)))
    return sets


def separation(offsets):
    return min((offsets[(i + 1) % 4] - offsets[i]) % POSITIONS for i in range(4))


# CELLS
# The earliest path is 6 dB or more weaker than the other three, with noise of 20 on I and Q
# drawn anew in each of two repetitions.
def run_cell(job):
    kind, offsets, iterations, lanes, below, draw = job
    rng = np.random.default_rng(list(offsets) + [iterations, lanes, below, draw])
    early = int(rng.integers(0, POSITIONS))
    delays = [(early + o) % POSITIONS for o in offsets]
    amplitudes = [6000 * 10 ** (-below / 20), 6000, 6000, 6000]
    phases = rng.uniform(0, 2 * np.pi, 4)
    k = np.arange(256)
    clean = sum(a * np.exp(-2j * np.pi * k * d / POSITIONS + 1j * p)
                for a, d, p in zip(amplitudes, delays, phases))
    sums = [(0, 0)] * 256
    for _ in range(2):
        noisy = clean + 20 * (rng.standard_normal(256) + 1j * rng.standard_normal(256))
        sums = [(s[0] + int(np.round(v.real)), s[1] + int(np.round(v.imag))) for s, v in zip(sums, noisy)]
    seeds = [(round(16384 * math.cos(-2 * math.pi * m / POSITIONS)),
              round(16384 * math.sin(-2 * math.pi * m / POSITIONS))) for m in range(POSITIONS)]
    window = (early - 32) % POSITIONS
    config = {"n": 256, "reps": 2, "window": window, "iterations": iterations, "comb": 0,
              "threshold": 8 * ONE}
    result = model.process_cell(sums, config, seeds, True, lanes, trace=True)
    energies = result["trace_spectrum"]["E"]
    weakest = min(energies[(d - window) % POSITIONS] for d in delays)
    first = result["first"]["delay"] if result["first"] else None
    return (kind, iterations, lanes, below), offsets, weakest, first == early


def init(folder):
    global model
    model = load_model(folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(REPO, "model"), help="folder of fpe_model.py")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--iterations", default="2,8")
    parser.add_argument("--lanes", default="4,6,8")
    parser.add_argument("--far-iterations", default="3,8")
    args = parser.parse_args()

    init(args.model)
    sets = nearly_singular_sets(model.START_COLUMNS)
    jobs = [("singular", offsets, int(t), int(l), 6, 0) for offsets in sets
            for t in args.iterations.split(",") for l in args.lanes.split(",")]
    print(f"{len(sets)} delay sets with a nearly singular start, {len(jobs)} cells")

    # The earliest path further below the others, on the three sets of the four-path case
    jobs += [("four-path case", offsets, int(t), 8, below, draw) for offsets in WEAK_SETS
             for below in WEAK_LEVELS for t in args.iterations.split(",") for draw in range(10)]

    # The earliest path 22 and 25 dB below, on the nearly singular sets whose paths are resolved and
    # on random sets
    resolved = [offsets for offsets in sets if separation(offsets) >= RESOLVED_SEPARATION]
    drawn = random_sets(RANDOM_SETS)
    jobs += [("singular", offsets, int(t), 8, below, 0) for offsets in resolved
             for below in FAR_LEVELS for t in args.far_iterations.split(",")]
    jobs += [("random", offsets, int(t), 8, below, 1) for offsets in drawn
             for below in FAR_LEVELS for t in args.far_iterations.split(",")]
    print(f"{len(resolved)} of them with paths {RESOLVED_SEPARATION} or more apart, and {len(drawn)} random sets "
          f"with paths {RANDOM_SEPARATION} or more apart, {len(jobs)} cells in all")

    lost = {}
    missed = {}
    counts = {}
    with Pool(args.jobs, initializer=init, initargs=(args.model,)) as pool:
        for key, offsets, weakest, right in pool.imap_unordered(run_cell, jobs, chunksize=8):
            counts[key] = counts.get(key, 0) + 1
            if weakest < 16 * ONE:
                lost.setdefault(key, []).append((offsets, weakest))
            if not right and separation(offsets) >= RESOLVED_SEPARATION:
                missed.setdefault(key, []).append(offsets)

    failed = False
    for key in sorted(counts):
        kind, iterations, lanes, below = key
        paths_lost = lost.get(key, [])
        first_missed = missed.get(key, [])
        print(f"{kind} sets, iterations {iterations} lanes {lanes}, earliest {below} dB below: {counts[key]} cells, "
              f"{len(paths_lost)} with a path below E 16, "
              f"{len(first_missed)} with paths {RESOLVED_SEPARATION} or more apart and another first path")
        for offsets, weakest in paths_lost[:3]:
            print(f"  lost: offsets {offsets}, E {weakest / ONE:.3f}")
        for offsets in first_missed[:3]:
            print(f"  first path: offsets {offsets}")
        failed = failed or bool(paths_lost) or bool(first_missed)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
