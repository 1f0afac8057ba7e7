#!/usr/bin/env python3
import argparse
import importlib.util
import itertools
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import gen_cases  # noqa: E402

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
CLUSTER_SIZES = (36, 40, 44)
CLUSTER_LEVELS = (0, 6)
CLUSTER_CELLS = 200
CLEARANCE = 0.4
# Cells in which the float reference stands clear at the earliest path and the model reports another
# first path. Release 1.9 missed 1 and 4 at N = 36 and 1 at N = 40 and 6 dB; a count above the list
# fails.
CLUSTER_MISSES = {(36, 0): 0, (36, 6): 0, (40, 0): 0, (40, 6): 0, (44, 0): 0, (44, 6): 0}
FEW_PATH_CELLS = 1000
# Cells of one to three paths in which the float reference finds the earliest path and release 1.9's
# arithmetic does not. No change to the subspace may raise this count.
FEW_PATH_BOUND = 21

model = None
SEEDS = [(round(16384 * math.cos(-2 * math.pi * m / POSITIONS)), round(16384 * math.sin(-2 * math.pi * m / POSITIONS)))
         for m in range(POSITIONS)]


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


# Four paths 5 to 8 positions apart at N = 36 to 44, the earliest 0 or 6 dB below the others, with two
# repetitions of noise 20. A miss is a cell whose float reference stands clear at the earliest path
# while the model reports another first path.
def run_cluster(job):
    n, below, draw = job
    rng = np.random.default_rng([n, below, draw, 46])
    gaps = rng.integers(5, 9, 3)
    early = int(rng.integers(0, POSITIONS))
    delays = [early] + [int(early + g) % POSITIONS for g in np.cumsum(gaps)]
    amplitudes = [6000 * 10 ** (-below / 20), 6000, 6000, 6000]
    phases = rng.uniform(0, 2 * np.pi, 4)
    k = np.arange(n)
    clean = sum(a * np.exp(-2j * np.pi * k * d / POSITIONS + 1j * p) for a, d, p in zip(amplitudes, delays, phases))
    sums = np.zeros(n, dtype=complex)
    for _ in range(2):
        noisy = clean + 20 * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
        sums += np.round(noisy.real) + 1j * np.round(noisy.imag)
    window = (early - 32) % POSITIONS
    reference, clearance = gen_cases.float_first_path(sums, window, 8 * ONE)
    first = model_first_path(sums, n, 2, window, 8)
    missed = reference == early and clearance >= CLEARANCE and first != early
    return ("cluster", n, below), delays, missed


# One to three paths 8 or more apart, the others 0 to 20 dB below the strongest, SNR 20 to 40 dB of the
# strongest path, one or two repetitions, N = 36 to 64 and 2, 3 or 8 iterations.
def run_few_paths(draw):
    rng = np.random.default_rng([draw, 11])
    n = int(rng.choice([36, 40, 44, 48, 56, 64]))
    reps = int(rng.integers(1, 3))
    count = int(rng.integers(1, 4))
    iterations = int(rng.choice([2, 3, 8]))
    snr = rng.uniform(20, 40)
    while True:
        delays = sorted(int(d) for d in rng.choice(POSITIONS, count, replace=False))
        if count == 1 or (min(np.diff(delays)) >= 8 and delays[0] + POSITIONS - delays[-1] >= 64):
            break
    below = [0.0] + list(rng.uniform(0, 20, count - 1))
    rng.shuffle(below)
    amplitudes = [6000 / reps * 10 ** (-b / 20) for b in below]
    phases = rng.uniform(0, 2 * np.pi, count)
    sigma = 6000 / reps / math.sqrt(2 * 10 ** (snr / 10))
    k = np.arange(n)
    clean = sum(a * np.exp(-2j * np.pi * k * d / POSITIONS + 1j * p) for a, d, p in zip(amplitudes, delays, phases))
    sums = np.zeros(n, dtype=complex)
    for _ in range(reps):
        noisy = clean + sigma * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
        sums += np.round(noisy.real) + 1j * np.round(noisy.imag)
    window = (delays[0] - 32) % POSITIONS
    reference, _ = gen_cases.float_first_path(sums, window, 8 * ONE)
    first = model_first_path(sums, n, reps, window, iterations)
    return reference == delays[0], first == delays[0], (n, reps, iterations, round(snr, 1), delays)


def model_first_path(sums, n, reps, window, iterations):
    config = {"n": n, "reps": reps, "window": window, "iterations": iterations, "comb": 0, "threshold": 8 * ONE}
    result = model.process_cell([(int(v.real), int(v.imag)) for v in sums], config, SEEDS, True, 8)
    return result["first"]["delay"] if result["first"] else None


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
    # Tight clusters below N = 48 and cells of one to three paths
    jobs = [(n, below, draw) for n in CLUSTER_SIZES for below in CLUSTER_LEVELS for draw in range(CLUSTER_CELLS)]
    misses = {}
    with Pool(args.jobs, initializer=init, initargs=(args.model,)) as pool:
        for key, delays, missed in pool.imap_unordered(run_cluster, jobs, chunksize=4):
            misses.setdefault(key, [])
            if missed:
                misses[key].append(delays)
        few = list(pool.imap_unordered(run_few_paths, range(FEW_PATH_CELLS), chunksize=8))
    for key in sorted(misses):
        _, n, below = key
        listed = CLUSTER_MISSES[(n, below)]
        print(f"four paths 5 to 8 apart, N {n}, iterations 8, earliest {below} dB below: {CLUSTER_CELLS} cells, "
              f"{len(misses[key])} with the float reference clear at the earliest path and another first path "
              f"(listed misses {listed})")
        for delays in misses[key][:3]:
            print(f"  miss: delays {delays}")
        failed = failed or len(misses[key]) > listed
    wrong = [cell for reference, right, cell in few if reference and not right]
    print(f"one to three paths: {FEW_PATH_CELLS} cells, float reference right in {sum(r for r, _, _ in few)}, "
          f"model right in {sum(m for _, m, _ in few)}, {len(wrong)} wrong where the float reference is right "
          f"(bound {FEW_PATH_BOUND})")
    for cell in wrong[:3]:
        print(f"  wrong: N, repetitions, iterations, SNR, delays {cell}")
    failed = failed or len(wrong) > FEW_PATH_BOUND
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
