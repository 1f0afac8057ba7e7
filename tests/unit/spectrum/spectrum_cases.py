#!/usr/bin/env python3
import argparse
import cmath
import importlib.util
import math
import random
import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parents[3] / "model" / "fpe_model.py"


# Arithmetic as in the Surgeonfish-FPE interface, Numerics (Spectrum) and Peaks.
def rshr(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def rot(a, b):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    return (sat(rshr(real, 14), 16), sat(rshr(imag, 14), 16))


def phasors(z):
    w = rot(z, z)
    p = [(16384, 0), z]
    for n in range(2, 32):
        p.append(rot(p[n - 2], w))
    return p


def energies(columns, seeds, window):
    """columns[c][n] = (I, Q) of V[n][c]; seeds[m] = (I, Q) of z_m."""
    result = []
    for s in range(256):
        p = phasors(seeds[(window + s) % 256])
        total = 0
        for c in range(4):
            acc_i = 0
            acc_q = 0
            for n in range(32):
                xr, xi = columns[c][n]
                br, bi = p[n]
                acc_i = sat(acc_i + xr * br + xi * bi, 40)
                acc_q = sat(acc_q + xr * bi - xi * br, 40)
            ic = sat(rshr(acc_i, 15), 18)
            qc = sat(rshr(acc_q, 15), 18)
            total += ic * ic + qc * qc
        result.append(usat(rshr(total, 14), 20))
    return result


def peaks(energy, window, threshold):
    found = []
    for s in range(1, 255):
        if energy[s] <= energy[s - 1]:
            continue
        for t in range(s + 1, 256):
            if energy[t] != energy[s]:
                if energy[s] > energy[t]:
                    found.append(s)
                break
    first = next((s for s in found if energy[s] >= threshold), None)
    first_path = (0, 0, 0) if first is None else (1, (window + first) % 256, energy[first])
    four = [(1, (window + s) % 256, energy[s]) for s in found[:4]]
    four += [(0, 0, 0)] * (4 - len(four))
    return first_path, four


def pack16(value):
    return value & 0xFFFF


def complex32(pair):
    return (pack16(pair[1]) << 16) | pack16(pair[0])


def grid_seeds():
    seeds = []
    for m in range(256):
        z = cmath.exp(-2j * math.pi * m / 256) * 16384
        seeds.append((sat(math.floor(z.real + 0.5), 16), sat(math.floor(z.imag + 0.5), 16)))
    return seeds


def steering_columns(rng, delays, scale):
    """Columns close to steering vectors at the given delays, plus noise."""
    columns = []
    for c in range(4):
        column = []
        delay = delays[c % len(delays)] + rng.uniform(-0.5, 0.5)
        for n in range(32):
            v = cmath.exp(-2j * math.pi * delay * n / 256) * scale / math.sqrt(32)
            v += complex(rng.gauss(0, scale / 200), rng.gauss(0, scale / 200))
            column.append((sat(round(v.real), 16), sat(round(v.imag), 16)))
        columns.append(column)
    return columns


def random_columns(rng, bits):
    top = 1 << (bits - 1)
    return [[(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(32)]
            for _ in range(4)]


def sub_image(columns, rng):
    """SUB bank words: V[n][c] in word 16c + n div 2, entry n mod 2."""
    words = [rng.getrandbits(64) for _ in range(128)]
    for c in range(4):
        for k in range(16):
            words[16 * c + k] = (complex32(columns[c][2 * k + 1]) << 32) | complex32(columns[c][2 * k])
    return words


def spectrum_cases(rng, count):
    cases = []
    for index in range(count):
        kind = index % 5
        if kind == 0:
            columns = steering_columns(rng, [rng.randrange(256) for _ in range(rng.randint(1, 4))], 32767)
            seeds = grid_seeds()
        elif kind == 1:
            columns = steering_columns(rng, [rng.randrange(256)], 20000)
            columns[3] = [(0, 0)] * 32
            seeds = grid_seeds()
        elif kind == 2:
            columns = random_columns(rng, rng.choice([8, 12]))
            seeds = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(256)]
        elif kind == 3:
            columns = random_columns(rng, 16)
            seeds = grid_seeds()
        else:
            columns = random_columns(rng, 10)
            seeds = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(256)]
        window = rng.randrange(256)
        energy = energies(columns, seeds, window)
        threshold = rng.choice([0, rng.randrange(1 << 20), sorted(energy)[rng.randrange(256)]])
        first_path, four = peaks(energy, window, threshold)
        cases.append({
            "v_bank": rng.randrange(2),
            "columns": columns,
            "seeds": seeds,
            "window": window,
            "threshold": threshold,
            "energy": energy,
            "first": first_path,
            "four": four,
        })
    return cases


def hand_patterns():
    """Energy streams that exercise the peak rules one at a time."""
    base = [100] * 256
    patterns = []

    rising_plateau = list(base)
    rising_plateau[10:14] = [110, 120, 120, 130]
    rising_plateau[14] = 90
    patterns.append(("rising plateau counts at its top", rising_plateau, 125))

    plateau_peak = list(base)
    plateau_peak[20:25] = [200, 200, 200, 200, 150]
    patterns.append(("plateau counts once at its first position", plateau_peak, 199))

    edges = list(base)
    edges[0] = 500
    edges[255] = 500
    edges[254] = 100
    patterns.append(("positions 0 and 255 are never peaks", edges, 0))

    last_inner = list(base)
    last_inner[254] = 300
    last_inner[255] = 299
    patterns.append(("peak at 254 confirmed by 255", last_inner, 0))

    plateau_end = list(base)
    plateau_end[250:256] = [300] * 6
    patterns.append(("plateau to the end is no peak", plateau_end, 0))

    at_threshold = list(base)
    at_threshold[30] = 400
    at_threshold[40] = 401
    patterns.append(("energy equal to the threshold is the first path", at_threshold, 400))

    many = [50 + (s % 7) * 10 for s in range(256)]
    patterns.append(("first path after the fourth peak", many, 200))
    many_late = list(many)
    many_late[200] = 5000
    patterns.append(("first path far after the fourth peak", many_late, 4999))

    flat = [777] * 256
    patterns.append(("flat spectrum has no peak", flat, 0))

    full = list(base)
    full[60:64] = [(1 << 20) - 1] * 3 + [(1 << 20) - 2]
    patterns.append(("saturated plateau", full, (1 << 20) - 2))

    dip = list(base)
    dip[1] = 99
    dip[2] = 101
    dip[3] = 101
    dip[4] = 102
    dip[5] = 0
    patterns.append(("rise after a plateau moves the candidate", dip, 0))

    zero = [0] * 256
    zero[1] = 1
    patterns.append(("single step at position 1", zero, 0))
    return patterns


def random_patterns(rng, count):
    patterns = []
    for index in range(count):
        levels = rng.choice([3, 6, 40, 1 << 20])
        energy = [rng.randrange(levels) for _ in range(256)]
        if index % 3 == 0:
            energy = [e if rng.random() < 0.7 else energy[max(0, s - 1)] for s, e in enumerate(energy)]
        threshold = rng.choice([0, rng.randrange(levels), levels - 1])
        patterns.append((f"random levels {levels}", energy, threshold))
    return patterns


def load_model():
    if not MODEL.exists():
        return None
    spec = importlib.util.spec_from_file_location("fpe_model", MODEL)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def agree_with_model(model, case):
    energy, _, _ = model.spectrum(case["columns"], case["seeds"], case["window"])
    _, first, four = model.select_paths(energy, case["threshold"], case["window"])
    first_path = (0, 0, 0) if first is None else (1, first["delay"], first["energy"])
    four = [(1, p["delay"], p["energy"]) for p in four] + [(0, 0, 0)] * (4 - len(four))
    return energy == case["energy"] and first_path == case["first"] and four == case["four"]


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(
        description="Write vectors and expected results for the fpe_spectrum unit benches.")
    parser.add_argument("--out", required=True, help="case folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spectra", type=int, default=10)
    parser.add_argument("--patterns", type=int, default=40)
    parser.add_argument("--corrupt", action="store_true",
                        help="spoil one expected energy and one peak, to see the benches fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Spectrum cases: SUB banks, seeds, configuration and expected results.
    cases = spectrum_cases(rng, args.spectra)
    model = load_model()
    if model is not None:
        for index, case in enumerate(cases):
            if not agree_with_model(model, case):
                sys.exit(f"case {index}: this reference and the model disagree")
    if args.corrupt:
        cases[0]["energy"][77] ^= 1
    sub_words, seed_words, energy_words, config_words = [], [], [], []
    for case in cases:
        image = sub_image(case["columns"], rng)
        other = [rng.getrandbits(64) for _ in range(128)]
        banks = [image, other] if case["v_bank"] == 0 else [other, image]
        sub_words += banks[0] + banks[1]
        seed_words += [complex32(z) for z in case["seeds"]]
        energy_words += case["energy"]
        config_words += config_record(case["v_bank"], case["window"], case["threshold"],
                                      case["first"], case["four"])
    write_hex(out / "spectrum_sub.hex", sub_words, 16)
    write_hex(out / "spectrum_seed.hex", seed_words, 8)
    write_hex(out / "spectrum_energy.hex", energy_words, 5)
    write_hex(out / "spectrum_config.hex", config_words, 8)
    (out / "spectrum_count.txt").write_text(f"{len(cases)}\n")

    # Peak patterns: energy streams with their expected results.
    patterns = hand_patterns() + random_patterns(rng, args.patterns)
    stream_words, pattern_words, names = [], [], []
    for number, (name, energy, threshold) in enumerate(patterns):
        window = rng.randrange(256)
        first_path, four = peaks(energy, window, threshold)
        if model is not None:
            _, first, model_four = model.select_paths(energy, threshold, window)
            model_first = (0, 0, 0) if first is None else (1, first["delay"], first["energy"])
            model_four = [(1, p["delay"], p["energy"]) for p in model_four]
            if model_first != first_path or model_four != [p for p in four if p[0]]:
                sys.exit(f"pattern {number}: this reference and the model disagree")
        if args.corrupt and number == 1:
            four[0] = (four[0][0], four[0][1] ^ 1, four[0][2])
        stream_words += energy
        pattern_words += config_record(0, window, threshold, first_path, four)
        names.append(name)
    write_hex(out / "peaks_energy.hex", stream_words, 5)
    write_hex(out / "peaks_config.hex", pattern_words, 8)
    (out / "peaks_count.txt").write_text(f"{len(patterns)}\n")
    (out / "peaks_names.txt").write_text("".join(f"{i} {n}\n" for i, n in enumerate(names)))
    checked = "checked against the model" if model is not None else "model absent, not cross-checked"
    print(f"{len(cases)} spectra ({checked}) and {len(patterns)} peak patterns in {out}")


def config_record(v_bank, window, threshold, first_path, four):
    """Thirty-two 32-bit words a case, in the order the benches read them."""
    words = [v_bank, window, threshold, first_path[0], first_path[1], first_path[2]]
    for valid, delay, energy in four:
        words += [valid, delay, energy]
    words += [0] * (32 - len(words))
    return words


if __name__ == "__main__":
    main()
