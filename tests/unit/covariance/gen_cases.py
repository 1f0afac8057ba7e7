#!/usr/bin/env python3
import argparse
import importlib.util
import os
import random
import sys

CASES = [
    # name, N, e_in, amplitude bits of the sums, seed
    ("n32_e0", 32, 0, 13, 11),
    ("n32_e3", 32, 3, 16, 12),
    ("n100_e0", 100, 0, 13, 13),
    ("n100_e3", 100, 3, 16, 14),
    ("n1024_e0", 1024, 0, 13, 15),
    ("n1024_e3", 1024, 3, 16, 16),
    ("n1024_full", 1024, 0, 24, 17),
]


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def conj(value, width):
    return (value[0], sat(-value[1], width))


def bitlen(value):
    return value.bit_length() if value > 0 else 0


def load_model():
    sys.dont_write_bytecode = True
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model", "fpe_model.py")
    if not os.path.exists(path):
        return None
    spec = importlib.util.spec_from_file_location("fpe_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def scale_input(sums, e_in):
    return [(sat(rshr(re, e_in), 16), sat(rshr(im, e_in), 16)) for re, im in sums]


def covariance(sums, n, e_in):
    h = scale_input(sums, e_in)
    k_count = n - 31

    # lag sums, term h[k] conj(h[k+j]) exact, accumulated with saturation
    r = []
    for j in range(32):
        acc_re = 0
        acc_im = 0
        for k in range(k_count):
            xr, xi = h[k]
            br, bi = h[k + j]
            acc_re = sat(acc_re + xr * br + xi * bi, 40)
            acc_im = sat(acc_im + xi * br - xr * bi, 40)
        r.append((acc_re, acc_im))

    big_r = [[None] * 32 for _ in range(32)]
    for j in range(32):
        big_r[0][j] = r[j]
    for d in range(32):
        for i in range(31 - d):
            j = i + d
            a, b = h[i], h[j]
            c, e = h[k_count + i], h[k_count + j]
            p1 = (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
            p2 = (c[0] * e[0] + c[1] * e[1], c[1] * e[0] - c[0] * e[1])
            old = big_r[i][j]
            big_r[i + 1][j + 1] = (sat(old[0] - p1[0] + p2[0], 40), sat(old[1] - p1[1] + p2[1], 40))

    largest = max(0, max(big_r[i][i][0] for i in range(32)))
    e_cov = max(0, bitlen(largest) - 23)
    rq = [[None] * 32 for _ in range(32)]
    for i in range(32):
        for j in range(i, 32):
            rq[i][j] = tuple(sat(rshr(v, e_cov), 24) for v in big_r[i][j])
    a_mat = [[None] * 32 for _ in range(32)]
    for i in range(32):
        for j in range(i, 32):
            other = rq[31 - j][31 - i]
            a_mat[i][j] = tuple(sat(rshr(rq[i][j][c] + other[c], 1), 24) for c in range(2))
            if j > i:
                a_mat[j][i] = conj(a_mat[i][j], 24)
    return r, e_cov, a_mat


def pack(value, width):
    mask = (1 << width) - 1
    return ((value[1] & mask) << width) | (value[0] & mask)


def write_case(root, name, n, e_in, amplitude, seed, model):
    rng = random.Random(seed)
    top = (1 << (amplitude - 1)) - 1
    sums = [(rng.randint(-top - 1, top), rng.randint(-top - 1, top)) for _ in range(n)]
    r, e_cov, a_mat = covariance(sums, n, e_in)
    if model is not None:
        model_r, _, model_e_cov, model_a, _ = model.covariance(scale_input(sums, e_in), n)
        if (model_r, model_e_cov, model_a) != (r, e_cov, a_mat):
            raise SystemExit(f"{name}: reference and model disagree")

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    banks = [[rng.getrandbits(128) for _ in range(256)] for _ in range(2)]
    for w in range(n // 2):
        banks[w % 2][w // 2] = (pack(sums[2 * w + 1], 24) << 48) | pack(sums[2 * w], 24)
    for b in range(2):
        with open(os.path.join(folder, f"acc{b}.hex"), "w") as f:
            f.writelines(f"{word:032x}\n" for word in banks[b])
    with open(os.path.join(folder, "expect_r.hex"), "w") as f:
        f.writelines(f"{pack(value, 40):020x}\n" for value in r)
    entries = [pack(a_mat[i][j], 24) for i in range(32) for j in range(32)]
    with open(os.path.join(folder, "expect_a.hex"), "w") as f:
        f.writelines(f"{word:012x}\n" for word in entries)
    with open(os.path.join(folder, "expect_e_cov.hex"), "w") as f:
        f.write(f"{e_cov:02x}\n")
    print(f"{name} {n} {e_in}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    model = load_model()
    for name, n, e_in, amplitude, seed in CASES:
        write_case(args.out, name, n, e_in, amplitude, seed, model)


if __name__ == "__main__":
    main()
