#!/usr/bin/env python3
"""Covariance cases for the subspace unit test and the check of its results."""
import argparse
import cmath
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fpe_model as model  # noqa: E402

APERTURE = 32
LIMIT = (1 << 23) - 1
CASE_ITERATIONS = {"copy": 2, "held": 3}


def steering(delay):
    return [cmath.exp(-2j * cmath.pi * delay * i / 256) for i in range(APERTURE)]


def outer_sum(paths, noise):
    matrix = [[0j] * APERTURE for _ in range(APERTURE)]
    for power, vector in paths:
        for i in range(APERTURE):
            for j in range(APERTURE):
                matrix[i][j] += power * vector[i] * vector[j].conjugate()
    for i in range(APERTURE):
        matrix[i][i] += noise
    return matrix


def quantize(matrix, fill=0.9):
    peak = max(max(abs(x.real), abs(x.imag)) for row in matrix for x in row)
    scale = fill * LIMIT / peak
    a = [[(0, 0)] * APERTURE for _ in range(APERTURE)]
    for i in range(APERTURE):
        for j in range(i, APERTURE):
            re = max(-LIMIT, min(LIMIT, round(matrix[i][j].real * scale)))
            im = 0 if i == j else max(-LIMIT, min(LIMIT, round(matrix[i][j].imag * scale)))
            a[i][j] = (re, im)
            a[j][i] = (re, -im)
    return a


def make_case(name, rng):
    if name == "full":
        columns = 48
        x = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(columns)]
             for _ in range(APERTURE)]
        matrix = [[sum(x[i][k] * x[j][k].conjugate() for k in range(columns))
                   for j in range(APERTURE)] for i in range(APERTURE)]
        return quantize(matrix)
    if name == "rank1":
        return quantize(outer_sum([(1.0, steering(20.3))], 0.0))
    if name == "weak":
        return quantize(outer_sum([(1.0, steering(20.3)), (1e-3, steering(35.7))], 1e-6))
    if name == "residue":
        return averaged_covariance(noisy_cell(64, [(1.0, 46.5), (0.78, 60.1)], 880), 64)
    if name == "copy":
        paths = [(0.4 * 10 ** (-22 / 20), 3.0)] + [(0.4, 3.0 + offset) for offset in (57, 142, 199)]
        return averaged_covariance(clean_cell(256, paths), 256)
    if name == "held":
        paths = [(0.4 * 10 ** (-25 / 20), 20.0)] + [(0.4, 20.0 + offset) for offset in (57, 142, 199)]
        return averaged_covariance(clean_cell(256, paths), 256)
    raise ValueError(name)


# A two-path cell of 64 subcarriers at 30 dB SNR, whose copies hold residue that a check drops
def noisy_cell(n, paths, seed):
    sys.path.insert(0, os.path.join(HERE, "..", ".."))
    import gen_cases
    return gen_cases.repetitions(n, 1, paths, 5000, snr_db=30, seed=seed)[0]


# Four clean paths, the earliest 22 or 25 dB below the others, whose copy is kept in the last or
# second last product
def clean_cell(n, paths):
    samples = []
    for k in range(n):
        value = sum(g * cmath.exp(-2j * cmath.pi * k * d / 256) for g, d in paths)
        samples.append((round(5000 * value.real), round(5000 * value.imag)))
    return samples


def averaged_covariance(samples, n):
    e_in = model.input_exponent(samples)
    h = [model.cshift_sat(x, e_in, 16) for x in samples[:n]]
    return model.covariance(h, n)[3]


def cov_image(a):
    words = [0] * 1024
    for i in range(APERTURE):
        for j in range(APERTURE):
            re, im = a[i][j]
            words[128 * (i % 8) + 32 * (i // 8) + j] = ((im & 0xFFFFFF) << 24) | (re & 0xFFFFFF)
    return words


def subspace_words(subspace):
    lines = []
    for c in range(4):
        for k in range(16):
            word = 0
            for half, (re, im) in enumerate(subspace[c][2 * k:2 * k + 2]):
                word |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * half)
            lines.append(f"{word:016x}")
    return lines


def expected(a, lanes, iterations):
    lane = [[model.cshift_sat(a[i][j], 8, 16) for j in range(APERTURE)] for i in range(APERTURE)]
    final, products, probe = model.orthogonal_iteration(lane, iterations, lanes)
    lines = []
    for iteration, result in enumerate(products):
        lines.append(f"iteration {iteration}")
        lines += subspace_words(result["q"])
        lines.append("exponents " + " ".join(str(e) for x in result["exponents"] for e in x["pass"]))
        lines.append("dropped " + " ".join(str(int(d)) for d in result["dropped"]))
    lines.append("final")
    lines += subspace_words(final)
    lines.append("dropped " + " ".join(str(int(d)) for d in probe["dropped"]))
    lines.append("done v_bank 0")
    return lines, probe


def generate(out_dir, iterations):
    rng = random.Random(7)
    os.makedirs(out_dir, exist_ok=True)
    for name in ("full", "rank1", "weak", "residue", "copy", "held"):
        a = make_case(name, rng)
        with open(os.path.join(out_dir, f"{name}.cov.hex"), "w") as handle:
            handle.write("".join(f"{word:016x}\n" for word in cov_image(a)))
        for lanes in (8, 4):
            lines, details = expected(a, lanes, CASE_ITERATIONS.get(name, iterations))
            with open(os.path.join(out_dir, f"{name}.lanes{lanes}.exp"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print(f"{name} lanes {lanes}: dropped {details['dropped']}")
        if name == "full":
            for count in (1, 15):
                lines, _ = expected(a, 8, count)
                with open(os.path.join(out_dir, f"{name}.iterations{count}.lanes8.exp"), "w") as handle:
                    handle.write("\n".join(lines) + "\n")


def check(expected_path, result_path):
    with open(expected_path) as handle:
        want = handle.read().split("\n")
    with open(result_path) as handle:
        got = handle.read().split("\n")
    errors = 0
    for number in range(max(len(want), len(got))):
        a = want[number] if number < len(want) else "<missing>"
        b = got[number] if number < len(got) else "<missing>"
        if a != b:
            errors += 1
            if errors <= 8:
                print(f"  line {number + 1}: expected {a!r}, got {b!r}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("generate")
    gen.add_argument("out_dir")
    gen.add_argument("--iterations", type=int, default=8)
    chk = sub.add_parser("check")
    chk.add_argument("expected")
    chk.add_argument("result")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args.out_dir, args.iterations)
        return 0
    errors = check(args.expected, args.result)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
