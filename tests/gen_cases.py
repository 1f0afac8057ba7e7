#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

import fpe_model as fpe  # noqa: E402

CASES = os.path.join(HERE, "cases")
ENERGY_ONE = 1 << 14
HALF_SCALE = 16 * ENERGY_ONE


def standard_seeds(offset=0.0):
    seeds = []
    for m in range(fpe.POSITIONS):
        angle = -2 * math.pi * (m + offset) / fpe.POSITIONS
        seeds.append((round(16384 * math.cos(angle)), round(16384 * math.sin(angle))))
    return seeds


SEEDS = standard_seeds()

def describe_threshold(level, energies, peaks):
    new = first_path(energies, peaks, level)
    old = first_path(energies, peaks, level, strict=True)
    if new is None:
        return "threshold above every peak: no first path"
    if energies[new] == level:
        strict = "no first path" if old is None else f"first path {old}"
        return f"threshold equal to the energy at delay {new}: first path {new} ({strict} if equal did not count)"
    return f"threshold {energies[new] - level:,} LSB below the energy at delay {new}: first path {new}"


# CHANNEL SYNTHESIS

def clean_channel(n, paths):
    k = np.arange(n)
    h = np.zeros(n, dtype=complex)
    for gain, delay in paths:
        h += gain * np.exp(-2j * np.pi * k * delay / fpe.POSITIONS)
    return h


def repetitions(n, reps, paths, amplitude, snr_db=None, seed=0):
    rng = np.random.default_rng(seed)
    clean = clean_channel(n, paths)
    peak = max(np.max(np.abs(clean.real)), np.max(np.abs(clean.imag)), 1e-12)
    clean = clean * (amplitude / peak)
    power = np.mean(np.abs(clean) ** 2)
    out = []
    for _ in range(reps):
        x = clean.copy()
        if snr_db is not None:
            sigma = math.sqrt(power / 10 ** (snr_db / 10) / 2)
            x = x + sigma * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
        out.append([(int(np.clip(np.round(v.real), -32768, 32767)),
                     int(np.clip(np.round(v.imag), -32768, 32767))) for v in x])
    return out


def float_spectrum(h, window):
    """Energy at each delay of the window on the float covariance's four eigenvectors above 2^-22 of the largest."""
    h = np.asarray(h, dtype=complex)
    k_count = len(h) - fpe.APERTURE + 1
    snapshots = np.array([h[k:k + fpe.APERTURE] for k in range(k_count)])
    covariance = snapshots.T @ snapshots.conj()
    exchange = np.eye(fpe.APERTURE)[::-1]
    covariance = 0.5 * (covariance + exchange @ covariance.conj() @ exchange)
    values, vectors = np.linalg.eigh(covariance)
    if values[-1] <= 0:
        return None
    keep = [c for c in range(fpe.APERTURE - 1, fpe.APERTURE - 1 - fpe.COLUMNS, -1)
            if values[c] > values[-1] * 2.0 ** -22]
    basis = vectors[:, keep]
    delays = (window + np.arange(fpe.POSITIONS)) % fpe.POSITIONS
    steering = np.exp(-2j * np.pi * np.outer(np.arange(fpe.APERTURE), delays) / fpe.POSITIONS)
    return [float(e) for e in np.sum(np.abs(basis.conj().T @ steering) ** 2, axis=0)]


def float_first_path(h, window, threshold):
    """First peak at or above the threshold under the design's peak rule, and how far it stands above the
    lowest energy between it and the next peak (or the window's end)."""
    energies = float_spectrum(h, window)
    if energies is None:
        return None, 0.0
    peaks = fpe.find_peaks(energies)
    for number, s in enumerate(peaks):
        if energies[s] >= threshold / ENERGY_ONE:
            end = peaks[number + 1] if number + 1 < len(peaks) else fpe.POSITIONS - 1
            return (window + s) % fpe.POSITIONS, energies[s] - min(energies[s:end + 1])
    return None, 0.0


def float_reference(samples, window, threshold):
    h = np.sum(np.array([[complex(i, q) for i, q in rep] for rep in samples]), axis=0)
    energies = float_spectrum(h, window)
    if energies is None:
        return None
    for s in range(1, fpe.POSITIONS - 1):
        if energies[s] > energies[s - 1] and energies[s] > energies[s + 1]:
            if energies[s] >= threshold / ENERGY_ONE:
                return (window + s) % fpe.POSITIONS, energies[s]
    return None


# CASE SCRIPTS

def rtl_lanes():
    with open(os.path.join(HERE, "..", "rtl", "fpe_top.sv")) as source:
        return int(re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", source.read())[1])


LANES = rtl_lanes()


class Script:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.model = fpe.StreamModel(lanes=LANES)
        self.words = []
        self.rows = []

    def add(self, kind, tlast=0, tuser=0, data=0, value=0):
        if kind == fpe.EVENT_BEAT:
            word = (tlast << 149) | (tuser << 130) | data
        else:
            word = value & 0xFFFFFFFF
        self.words.append((kind << 150) | word)
        self.model.event(kind, tlast, tuser, data, value)

    def beat(self, kind, tlast=0, index=0, cell=0, first=0, data=0):
        tuser = (first << 18) | (kind << 16) | (cell << 10) | index
        self.add(fpe.EVENT_BEAT, tlast, tuser, data)

    def config(self, n, reps, window=0, iterations=1, comb=0, threshold=HALF_SCALE, tlast=1):
        self.beat(fpe.KIND_CONFIG, tlast, data=fpe.encode_config(n, reps, window, iterations, comb, threshold))

    def seeds(self, table=SEEDS, stop=None, skip=None):
        last = fpe.POSITIONS // 4 - 1
        for b in range(last + 1):
            if stop is not None and b == stop:
                return
            index = 4 * b
            if skip is not None and b == skip:
                continue
            self.beat(fpe.KIND_SEED, int(b == last), index, data=fpe.pack_lanes(table[index:index + 4]))

    def estimate(self, cell, index, samples, first=0, tlast=0):
        self.beat(fpe.KIND_ESTIMATE, tlast, index, cell, first, fpe.pack_lanes(samples[index:index + 4]))

    def repetition(self, cell, samples, first=False, stop=None):
        beats = len(samples) // 4
        for b in range(beats):
            if stop is not None and b == stop:
                return
            self.estimate(cell, 4 * b, samples, int(first and b == 0), int(b == beats - 1))

    def cell(self, cell, reps_samples, between=None):
        for r, samples in enumerate(reps_samples):
            if between is not None and r in between:
                between[r]()
            self.repetition(cell, samples, first=(r == 0))

    def wait_out(self, count=None):
        if count is None:
            count = len(self.model.expected)
        self.add(fpe.EVENT_WAIT_OUT, value=count)

    def reset(self, cycles=5):
        self.add(fpe.EVENT_RESET, value=cycles)

    def end(self):
        self.add(fpe.EVENT_END)

    def note(self, purpose, size="", truth="", samples=None, window=0, threshold=HALF_SCALE, back=0):
        end = len(self.model.expected) - 4 * back
        self.rows.append({"purpose": purpose, "size": size, "truth": truth, "samples": samples,
                          "window": window, "threshold": threshold,
                          "beats": list(self.model.expected[end - 4:end])})

    def write(self):
        with open(os.path.join(CASES, self.name + ".in"), "w") as handle:
            handle.write(f"// {self.name}: event script\n")
            for word in self.words:
                handle.write(f"{word:038x}\n")
        with open(os.path.join(CASES, self.name + ".exp"), "w") as handle:
            handle.write(f"// {self.name}: expected report beats\n")
            handle.write(fpe.format_expected(self.model.expected))


def describe_report(beats):
    header = beats[0][1]
    flags = []
    for bit, label in ((52, "partial"), (53, "no seeds"), (54, "no first path")):
        if header >> bit & 1:
            flags.append(label)
    first = beats[1][1]
    text = f"cell {header >> 56 & 0x3F}, {header >> 37 & 0x3F} reps, e_in {header >> 48 & 0xF}"
    text += f", e_cov {header >> 43 & 0x1F}, dropped {header & 0xFFFF}"
    if flags:
        text += ", " + ", ".join(flags)
    if first >> 61 & 1:
        text += f", first path {first >> 53 & 0xFF} (E {(first >> 33 & 0xFFFFF) / ENERGY_ONE:.3f})"
    peaks = []
    for word in (beats[2][1], beats[3][1]):
        for valid, delay in ((61, 53), (30, 22)):
            if word >> valid & 1:
                peaks.append(f"{word >> delay & 0xFF}")
    if peaks:
        text += ", peaks " + " ".join(peaks)
    return text


# CASES

def workload():
    script = Script("workload", "Sustained workload, two back-to-back cells")
    paths = [(1.0, 37.0), (0.6, 52.5)]
    script.config(1024, 8, window=0, iterations=8, comb=4)
    script.seeds()
    for cell in range(2):
        samples = repetitions(1024, 8, paths, 6000, snr_db=20, seed=100 + cell)
        script.cell(cell, samples)
        script.note("N 1,024, 8 iterations, two paths at 20 dB", "1024 x 8", "37, 52.5", samples)
    script.end()
    return script


def multipath():
    script = Script("multipath", "Multipath channels")
    script.config(64, 2, window=0, iterations=2, comb=2)
    script.seeds()

    cells = [
        ("one path", [(1.0, 45.0)], 64, 2, 0, 25, 1),
        ("two paths, the weaker first", [(0.5, 30.0), (1.0, 47.0)], 64, 2, 0, 40, 2),
        ("three paths", [(0.7, 20.0), (1.0, 36.0), (0.5, 60.0)], 96, 2, 0, 25, 3),
        ("path 30 dB below the main one, one bin before it", [(10 ** -1.5, 92.0), (1.0, 100.0)],
         128, 2, 64, None, 4),
        ("path 30 dB below the main one, one bin before it", [(10 ** -1.5, 92.0), (1.0, 100.0)],
         128, 2, 64, 45, 7),
        ("rank-1 noiseless single path, duplicate columns dropped", [(1.0, 70.0)], 64, 1, 0, None, 5),
        ("path near 255 with window 240, peak next to the wrap", [(1.0, 255.3)], 64, 2, 240, 25, 6),
    ]
    for number, (purpose, paths, n, iterations, window, snr, seed) in enumerate(cells):
        reps = 2
        threshold = HALF_SCALE
        script.config(n, reps, window=window, iterations=iterations, comb=2, threshold=threshold)
        samples = repetitions(n, reps, paths, 7000, snr_db=snr, seed=seed)
        script.cell(number, samples)
        truth = ", ".join(f"{d:g}" for _, d in paths)
        snr_text = "noiseless" if snr is None else f"{snr} dB"
        script.note(f"{purpose} ({snr_text})", f"{n} x {reps}, {iterations} it", truth, samples,
                    window, threshold)
    script.end()
    return script


# Two repetitions of a clean channel of 256 subcarriers, each with fresh noise of 20 on I and Q
def noisy_repetitions(clean, rng):
    samples = []
    for _ in range(2):
        noisy = clean + 20 * (rng.standard_normal(256) + 1j * rng.standard_normal(256))
        samples.append([(int(np.round(v.real)), int(np.round(v.imag))) for v in noisy])
    return samples


# Entries 0, 8, 16 and 24 of two steering vectors whose delays differ by a multiple of 32 have one
# phase ratio, so these pairs need a start whose column spacings share no factor with 256.
def separation():
    script = Script("separation", "Two clean paths a multiple of 32 positions apart, the earlier weaker")
    script.seeds()
    rng = np.random.default_rng(61)
    k = np.arange(256)
    for number, (early, spacing) in enumerate(((85, 32), (173, 64))):
        window = early - 40
        script.config(256, 2, window=window, iterations=8, comb=3, threshold=8 * ENERGY_ONE)
        phases = rng.uniform(0, 2 * np.pi, 2)
        clean = (3000 * np.exp(-2j * np.pi * k * early / fpe.POSITIONS + 1j * phases[0])
                 + 6000 * np.exp(-2j * np.pi * k * (early + spacing) / fpe.POSITIONS + 1j * phases[1]))
        samples = noisy_repetitions(clean, rng)
        script.cell(number, samples)
        script.note(f"paths {spacing} positions apart, amplitudes 3,000 and 6,000, noise 20",
                    "256 x 2, 8 it", f"{early}, {early + spacing}", samples, window, 8 * ENERGY_ONE)
    script.end()
    return script


# Entries j and j + 16 of the steering vectors of paths on one grid of 16 positions share one phase
# ratio, so start columns 0 and 16 are proportional and the start has rank three. Offsets 57, 142
# and 199 give a start that is nearly singular.
FOUR_PATH_CELLS = ((9, (32, 64, 96)), (155, (16, 32, 48)), (24, (57, 142, 199)))


# In a cell of fewer than four paths a copied column holds rounding residue and noise. Unless the
# probe drops such a column from the final subspace, these two cells report a sidelobe before the
# main path as the first path.
RESIDUE_CELLS = ((36, [(1.0, 69.4), (0.31, 88.2)], 454), (64, [(1.0, 46.5), (0.78, 60.1)], 880))

# The earliest path far below the other three: earliest delay, offsets, its amplitude, iterations.
WEAK_PATH_CELLS = ((20, (57, 142, 199), 337, 8), (234, (8, 24, 32), 337, 8), (254, (11, 42, 62), 337, 8),
                   (3, (57, 142, 199), 476, 2), (181, (32, 64, 96), 238, 8))

# Four paths one to two IFFT bins apart in 36 subcarriers: five snapshots leave the fourth eigenvalue
# small, and the start drops a column. The draw is one in which a copy held to 2^-16 loses the path.
SHORT_CELL = (106, 36, [(3000, 76), (6000, 84), (6000, 100), (6000, 108)])

# Four paths 5 to 8 positions apart in 36 subcarriers, whose fourth eigenvalue lies 37 to 43 dB below
# the largest: one clean cell of one repetition (delays and phases), and five cells of two repetitions
# with noise 20 (delays, amplitude of the earliest path, seed of the phases and the noise).
TIGHT_CLEAN = ((66, 73, 78, 83), (4.8133, 1.1510, 5.5542, 0.6205))
TIGHT_NOISY = (((148, 155, 160, 165), 6000, 10), ((196, 203, 209, 217), 6000, 4),
               ((28, 34, 41, 48), 3000, 7), ((142, 150, 155, 160), 3000, 35),
               ((189, 196, 202, 208), 3000, 34))


def tight_cells():
    """Repetitions, delays and window of each tight-cluster cell."""
    delays, angles = TIGHT_CLEAN
    k = np.arange(36)
    clean = sum(6000 * np.exp(-2j * np.pi * k * d / fpe.POSITIONS + 1j * a) for d, a in zip(delays, angles))
    cells = [([[(int(np.round(v.real)), int(np.round(v.imag))) for v in clean]], delays, 34)]
    for delays, early, seed in TIGHT_NOISY:
        rng = np.random.default_rng(seed)
        phases = rng.uniform(0, 2 * np.pi, 4)
        clean = sum(a * np.exp(-2j * np.pi * k * d / fpe.POSITIONS + 1j * p)
                    for a, d, p in zip([early, 6000, 6000, 6000], delays, phases))
        samples = []
        for _ in range(2):
            noisy = clean + 20 * (rng.standard_normal(36) + 1j * rng.standard_normal(36))
            samples.append([(int(np.round(v.real)), int(np.round(v.imag))) for v in noisy])
        cells.append((samples, delays, (delays[0] - 32) % fpe.POSITIONS))
    return cells


def four_paths():
    script = Script("four_paths", "Copies of dropped subspace columns and the probe: four clean paths, the earliest "
                    "6 to 28 dB weaker, on a nearly singular start, two-path cells whose copies hold residue, and "
                    "tight clusters at N = 36")
    script.seeds()
    rng = np.random.default_rng(67)
    k = np.arange(256)
    for number, (early, offsets) in enumerate(FOUR_PATH_CELLS):
        window = (early - 40) % fpe.POSITIONS
        script.config(256, 2, window=window, iterations=8, comb=3, threshold=8 * ENERGY_ONE)
        delays = [early] + [early + o for o in offsets]
        amplitudes = [3000, 6000, 6000, 6000]
        phases = rng.uniform(0, 2 * np.pi, 4)
        clean = sum(a * np.exp(-2j * np.pi * k * d / fpe.POSITIONS + 1j * p)
                    for a, d, p in zip(amplitudes, delays, phases))
        samples = noisy_repetitions(clean, rng)
        script.cell(number, samples)
        script.note(f"paths at offsets 0, {', '.join(str(o) for o in offsets)}, amplitudes 3,000 and 6,000, noise 20",
                    "256 x 2, 8 it", ", ".join(str(d) for d in delays), samples, window, 8 * ENERGY_ONE)
    for number, (n, paths, seed) in enumerate(RESIDUE_CELLS, len(FOUR_PATH_CELLS)):
        script.config(n, 1, window=0, iterations=8, comb=3, threshold=8 * ENERGY_ONE)
        samples = repetitions(n, 1, paths, 5000, snr_db=30, seed=seed)
        script.cell(number, samples)
        script.note("two paths at 30 dB SNR, whose copied columns hold only residue", f"{n} x 1, 8 it",
                    ", ".join(f"{d:g}" for _, d in paths), samples, 0, 8 * ENERGY_ONE)

    rng = np.random.default_rng(73)
    first = len(FOUR_PATH_CELLS) + len(RESIDUE_CELLS)
    for number, (early, offsets, amplitude, iterations) in enumerate(WEAK_PATH_CELLS, first):
        window = (early - 40) % fpe.POSITIONS
        script.config(256, 2, window=window, iterations=iterations, comb=3, threshold=8 * ENERGY_ONE)
        delays = [early] + [(early + o) % fpe.POSITIONS for o in offsets]
        amplitudes = [amplitude, 6000, 6000, 6000]
        phases = rng.uniform(0, 2 * np.pi, 4)
        clean = sum(a * np.exp(-2j * np.pi * k * d / fpe.POSITIONS + 1j * p)
                    for a, d, p in zip(amplitudes, delays, phases))
        samples = noisy_repetitions(clean, rng)
        script.cell(number, samples)
        below = 20 * math.log10(6000 / amplitude)
        script.note(f"paths at offsets 0, {', '.join(str(o) for o in offsets)}, the earliest {below:.0f} dB "
                    "below the others (6,000), noise 20", f"256 x 2, {iterations} it",
                    ", ".join(str(d) for d in delays), samples, window, 8 * ENERGY_ONE)

    seed, n, paths = SHORT_CELL
    rng = np.random.default_rng(seed)
    k_short = np.arange(n)
    script.config(n, 1, window=36, iterations=2, comb=3, threshold=8 * ENERGY_ONE)
    phases = rng.uniform(0, 2 * np.pi, 4)
    clean = sum(a * np.exp(-2j * np.pi * k_short * d / fpe.POSITIONS + 1j * p)
                for (a, d), p in zip(paths, phases))
    noisy = clean + 20 * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
    samples = [[(int(np.round(v.real)), int(np.round(v.imag))) for v in noisy]]
    script.cell(first + len(WEAK_PATH_CELLS), samples)
    script.note("four paths, the earliest 6 dB below the others, noise 20", f"{n} x 1, 2 it",
                ", ".join(str(d) for _, d in paths), samples, 36, 8 * ENERGY_ONE)

    first += len(WEAK_PATH_CELLS) + 1
    for number, (samples, delays, window) in enumerate(tight_cells(), first):
        script.config(36, len(samples), window=window, iterations=8, comb=3, threshold=8 * ENERGY_ONE)
        script.cell(number, samples)
        noise = "noise 20" if len(samples) > 1 else "no noise"
        script.note(f"four paths 5 to 8 positions apart, {noise}", f"36 x {len(samples)}, 8 it",
                    ", ".join(str(d) for d in delays), samples, window, 8 * ENERGY_ONE)
    script.end()
    return script


# Sidelobe peaks of a path between grid points often tie with their neighbour.
def find_plateau():
    config = {"n": 32, "reps": 1, "window": 0, "iterations": 1, "comb": 0, "threshold": 0}
    for trial in range(64):
        delay = 60 + trial + 0.5
        gain = complex(math.cos(2 * math.pi * trial / 37), math.sin(2 * math.pi * trial / 37))
        samples = repetitions(32, 1, [(gain, delay)], 3000 + 97 * trial)
        result = fpe.process_cell(samples[0], config, SEEDS, True, trace=True)
        energies = result["trace_spectrum"]["E"]
        for s in result["trace_spectrum"]["peak_positions"]:
            if energies[s] == energies[s + 1] and energies[s] < energies[s - 1] + 400:
                return samples, delay, s, energies[s]
    raise RuntimeError("no plateau found")


def corners():
    script = Script("corners", "Sizes and numeric corners")
    script.seeds()

    # short and long apertures
    script.config(32, 1, window=0, iterations=1, comb=1)
    samples = repetitions(32, 1, [(1.0, 40.0), (0.5, 80.0)], 9000, snr_db=30, seed=11)
    script.cell(0, samples)
    script.note("N 32 (K = 1), one repetition", "32 x 1, 1 it", "40, 80", samples)

    script.config(1024, 1, window=0, iterations=1, comb=1)
    samples = repetitions(1024, 1, [(1.0, 40.0), (0.5, 80.0)], 9000, snr_db=10, seed=12)
    script.cell(1, samples)
    script.note("N 1,024, one repetition, one iteration", "1024 x 1, 1 it", "40, 80", samples)

    # full scale over 32 repetitions
    script.config(32, 32, window=0, iterations=2, comb=1)
    samples = repetitions(32, 32, [(1.0, 16.0)], 40000)
    script.cell(2, samples)
    script.note("full-scale input clipped to +32767/-32768, 32 repetitions", "32 x 32, 2 it", "16",
                samples)

    script.config(32, 32, window=0, iterations=1, comb=1)
    samples = [[(32767, -32768)] * 32 for _ in range(32)]
    script.cell(3, samples)
    script.note("constant +32767/-32768 on every subcarrier, 32 repetitions", "32 x 32, 1 it", "0",
                samples)

    # all zero
    script.config(32, 1, window=0, iterations=2, comb=1)
    samples = [[(0, 0)] * 32]
    script.cell(4, samples)
    script.note("all-zero input, no peaks", "32 x 1, 2 it", "none", samples)

    # threshold equal to the first path's energy
    paths = [(1.0, 40.0), (1.0, 60.0)]
    config = {"n": 64, "reps": 1, "window": 0, "iterations": 2, "comb": 1, "threshold": HALF_SCALE}
    for seed in range(20, 60):
        samples = repetitions(64, 1, paths, 7000, snr_db=15, seed=seed)
        result = fpe.process_cell(samples[0], config, SEEDS, True, trace=True)
        energies = result["trace_spectrum"]["E"]
        peaks = [s for s in result["trace_spectrum"]["peak_positions"] if energies[s] > HALF_SCALE]
        if len(peaks) >= 2 and energies[peaks[1]] > energies[peaks[0]]:
            break
    threshold = energies[peaks[0]]
    script.config(64, 1, window=0, iterations=2, comb=1, threshold=threshold)
    script.cell(5, samples)
    script.note(describe_threshold(threshold, result["trace_spectrum"]["E"],
                                   result["trace_spectrum"]["peak_positions"]),
                "64 x 1, 2 it", "40, 60", samples, 0, threshold)

    # window edges
    window = 100
    for number, (purpose, delays) in enumerate((
            ("path on position 0 of the window, no peak there", [window]),
            ("path on position 255 of the window, no peak there", [window + 255]),
            ("path on position 1, a peak", [window + 1]),
            ("path on position 254, a peak", [window + 254]))):
        paths = [(1.0, float(d % 256)) for d in delays]
        script.config(64, 1, window=window, iterations=2, comb=1)
        samples = repetitions(64, 1, paths, 8000)
        script.cell(6 + number, samples)
        script.note(purpose, "64 x 1, 2 it", ", ".join(f"{d % 256}" for d in delays), samples, window)

    # plateau on a sidelobe peak
    samples, delay, position, energy = find_plateau()
    window = (position - 4) % 256
    threshold = energy - 1
    script.config(32, 1, window=window, iterations=1, comb=1, threshold=threshold)
    script.cell(10, samples)
    script.note(f"plateau: equal energies at delays {position} and {position + 1}, one peak at {position}",
                "32 x 1, 1 it", f"{delay:g}", samples, window, threshold)

    script.end()
    return script


def framing():
    script = Script("framing", "Decoder framing and malformed beats")
    paths = [(1.0, 50.0)]
    a = repetitions(32, 2, paths, 5000, snr_db=30, seed=31)

    # drops before any configuration
    script.estimate(0, 0, a[0], first=1)
    script.estimate(0, 4, a[0])
    script.beat(fpe.KIND_RESERVED, 1, data=123)
    script.config(30, 2)
    script.config(32, 0)
    script.config(32, 2, iterations=0)
    script.config(1028, 2)
    script.config(32, 2, tlast=0)
    script.config(32, 2, window=0, iterations=1, comb=3)
    script.seeds()
    script.cell(0, a)
    script.note("after 2 estimate beats before configuration, a kind-3 beat and 5 malformed configurations",
                "32 x 2", "50", a)

    # repetition ends early
    script.wait_out()
    b = repetitions(32, 2, paths, 5000, snr_db=30, seed=32)
    script.repetition(1, b[0], first=True)
    script.repetition(1, b[1], stop=3)
    script.estimate(1, 12, b[1], tlast=1)
    script.wait_out()
    for index in (16, 20, 24, 28):
        script.estimate(1, index, b[1], tlast=int(index == 28))
    script.note("TLAST early in repetition 2, partial with 1 repetition", "32 x 2", "")

    # cell index change in the middle
    c = repetitions(32, 2, paths, 5000, snr_db=30, seed=33)
    script.repetition(2, c[0], first=True)
    script.repetition(2, c[1], stop=3)
    script.estimate(3, 12, c[1])
    script.wait_out()
    script.estimate(3, 16, c[1])
    script.note("cell index changes in repetition 2, partial with 1 repetition", "32 x 2", "")

    # first-repetition restart
    d = repetitions(32, 2, paths, 5000, snr_db=30, seed=34)
    script.repetition(4, d[0], first=True, stop=5)
    script.cell(5, d)
    script.note("first-repetition restart after 5 beats, partial with 0 repetitions", "32 x 2", "", back=1)
    script.note("the cell that restarted it", "32 x 2", "50", d)

    # an occasion broken by an early TLAST: its later repetitions are dropped, and the next
    # occasion of the same cell starts at its first repetition
    o = repetitions(32, 8, paths, 5000, snr_db=30, seed=39)
    script.wait_out()
    script.config(32, 4, window=0, iterations=1, comb=9)
    script.repetition(12, o[0], first=True)
    script.repetition(12, o[1])
    script.repetition(12, o[2], stop=3)
    script.estimate(12, 12, o[2], tlast=1)
    script.wait_out()
    for index in (16, 20, 24, 28):
        script.estimate(12, index, o[2], tlast=int(index == 28))
    script.repetition(12, o[3])
    script.note("TLAST early in repetition 3 of 4, partial with 2 repetitions", "32 x 4", "")
    script.cell(12, o[4:8])
    script.note("the rest of the occasion dropped (12 beats), the next occasion complete", "32 x 4", "50",
                o[4:8])

    # configuration between cells and inside a cell
    e = repetitions(64, 1, [(1.0, 70.0), (0.7, 90.0)], 6000, snr_db=25, seed=35)
    script.config(64, 1, window=60, iterations=2, comb=5, threshold=12 * ENERGY_ONE)
    script.cell(6, e)
    script.note("configuration changed between cells", "64 x 1, 2 it", "70, 90", e, 60, 12 * ENERGY_ONE)
    f = repetitions(64, 2, [(1.0, 70.0), (0.7, 90.0)], 6000, snr_db=25, seed=36)
    script.config(64, 2, window=60, iterations=1, comb=6, threshold=12 * ENERGY_ONE)
    script.cell(7, f, between={1: lambda: script.config(32, 1, window=10, iterations=1, comb=7)})
    script.note("configuration beat between its repetitions applies to the next cell", "64 x 2, 1 it",
                "70, 90", f, 60, 12 * ENERGY_ONE)
    g = repetitions(32, 1, paths, 5000, snr_db=30, seed=37)
    script.cell(8, g)
    script.note("the next cell takes that configuration", "32 x 1", "50", g, 10)

    # seeds: a packet between repetitions, a broken packet, a change between cells
    shifted = standard_seeds(offset=4.0)
    h = repetitions(32, 2, paths, 5000, snr_db=30, seed=38)
    script.config(32, 2, window=0, iterations=1, comb=8)
    script.cell(9, h, between={1: lambda: script.seeds(shifted)})
    script.note("seed packet shifted by 4 delays between its repetitions", "32 x 2", "50 (46 on these seeds)",
                h)
    script.cell(10, h)
    script.note("the next cell keeps the shifted seeds", "32 x 2", "50 (46 on these seeds)", h)
    script.wait_out()
    script.seeds(SEEDS, skip=9)
    script.cell(11, h)
    script.note("seed packet broken at index 36 (indices 0 to 32 written, 54 beats dropped), no seeds", "32 x 2", "", h)
    script.wait_out()
    script.seeds(SEEDS, stop=10)
    script.beat(fpe.KIND_SEED, 0, 0, data=fpe.pack_lanes(SEEDS[0:4]))
    script.seeds(SEEDS)
    script.cell(12, h)
    script.note("seed packet restarted at index 0, then complete", "32 x 2", "50", h)
    script.end()
    return script


def reset():
    script = Script("reset", "Reset in mid-traffic")
    paths = [(1.0, 33.0), (0.5, 48.0)]
    a = repetitions(32, 2, paths, 5000, snr_db=30, seed=41)

    # reset before any configuration, then a cell without seeds
    script.reset(4)
    script.config(32, 2, window=0, iterations=1, comb=9)
    script.cell(0, a)
    script.note("reset before any configuration, no seeds since reset", "32 x 2", "33, 48", a)

    # reset in the middle of a cell
    script.seeds()
    script.repetition(1, a[0], first=True)
    script.repetition(1, a[1], stop=3)
    script.wait_out()
    script.reset(3)
    script.config(32, 2, window=0, iterations=1, comb=10)
    script.estimate(2, 0, a[0], first=1)
    script.wait_out()
    script.reset(6)

    # configuration in the first cycle after reset
    script.config(32, 2, window=0, iterations=1, comb=11)
    script.seeds()
    script.cell(3, a)
    script.note("after a reset in a cell, a configuration in the first cycle after reset", "32 x 2",
                "33, 48", a)

    # reset cutting a report after 2 beats
    script.cell(4, a)
    script.note("report cut after 2 beats by a reset", "32 x 2", "33, 48", a)
    script.cell(5, a)
    script.note("complete but lost to the reset", "32 x 2", "33, 48", a)
    script.wait_out(len(script.model.expected) - 6)
    script.reset(5)

    # new cells after it
    script.estimate(6, 0, a[0], first=1)
    script.config(32, 2, window=0, iterations=1, comb=12)
    script.seeds()
    script.cell(7, a)
    script.note("after the cut report, one estimate beat dropped before configuration", "32 x 2", "33, 48",
                a)
    script.end()
    return script


# A short cell without seeds is reported about 3,000 cycles after it completes, while the long cell
# behind it sums. A slow sink then stalls the pipeline in the cycle after a read of the long cell
# only for some processing times. Two iterations give that timing, one iteration does not.
SHORT_ITERATIONS = 2
LONG_N = 256
LONG_REPS = 28
HOLD_BACK_BEATS = 200


def stall():
    script = Script("stall", "Report stalls while a cell sums, for runs with a slow sink (+sink_wait)")
    paths = [(1.0, 40.0), (0.5, 75.0)]

    for pair in range(2):
        short = repetitions(32, 1, paths, 6000, snr_db=30, seed=51 + pair)
        long = repetitions(LONG_N, LONG_REPS, paths, 6000, snr_db=30, seed=61 + pair)

        # short cell, after a seed packet start that clears the seed flag
        if pair > 0:
            script.seeds(stop=1)
        script.config(32, 1, window=0, iterations=SHORT_ITERATIONS, comb=13)
        script.cell(2 * pair, short)
        script.note("short cell without seeds, reported while the long cell sums",
                    f"32 x 1, {SHORT_ITERATIONS} it", "40, 75", short)

        # Repeated configuration beats hold the second long cell back until the short cell has
        # released its half, so the two long cells sum in different halves of the buffer.
        for _ in range(1 + pair * HOLD_BACK_BEATS):
            script.config(LONG_N, LONG_REPS, window=0, iterations=1, comb=14)

        # seeds before the last repetition, so the long cell's sums reach its peaks
        for r in range(LONG_REPS - 1):
            script.repetition(2 * pair + 1, long[r], first=(r == 0))
        script.seeds()
        script.repetition(2 * pair + 1, long[-1])
        script.note(f"long cell, stalled by the report in repetition 2 or later (half {1 - pair})",
                    f"{LONG_N} x {LONG_REPS}, 1 it", "40, 75", long)
    script.end()
    return script


# The report sweep of the bench drops TREADY at 14 offsets of a report (its four beats and ten cycles
# after them), once for one cycle and once for a long hold, one drop a report. One more cell closes
# the run, so that every swept report has a complete cell behind it.
HANDOVER_OFFSETS = 4 + 10
HANDOVER_CELLS = 2 * HANDOVER_OFFSETS + 1


def handover():
    script = Script("handover", "Short cells back to back for the report stall sweep (+bp_sweep)")
    script.config(32, 1, window=0, iterations=1, comb=15)
    script.seeds()
    for cell in range(HANDOVER_CELLS):
        paths = [(1.0, 24.0 + 6 * cell), (0.5, 59.0 + 6 * cell)]
        samples = repetitions(32, 1, paths, 6000, snr_db=30, seed=80 + cell)
        script.cell(cell, samples)
        truth = ", ".join(f"{d:g}" for _, d in paths)
        purpose = f"short cell, complete before the report of cell {cell - 1}" if cell else "first short cell"
        script.note(purpose, "32 x 1, 1 it", truth, samples)
    script.end()
    return script


# The threshold is the least energy that counts as a path; release 1.2 took only energies above it.
# Thresholds equal to a peak's energy are read from the model's spectrum, so they are exact.
def first_path(energies, peaks, threshold, strict=False):
    for s in peaks:
        if energies[s] > threshold or (energies[s] == threshold and not strict):
            return s
    return None


def threshold():
    script = Script("threshold", "First path at the edges of the threshold, and the header's peak count from 0 to 4")
    script.seeds()
    config = {"n": 64, "reps": 1, "window": 0, "iterations": 1, "comb": 1, "threshold": 0}
    channels = {
        "30, 52": repetitions(64, 1, [(0.6, 30.0), (1.0, 52.0)], 7000, snr_db=30, seed=90),
        "50.5": repetitions(64, 1, [(1.0, 50.5)], 7000, snr_db=30, seed=90),
        "30, 60": repetitions(64, 1, [(0.5, 30.0), (1.0, 60.0)], 7000, snr_db=30, seed=90),
    }

    def spectra_of_channels():
        spectra = {}
        for truth, samples in channels.items():
            result = fpe.process_cell(samples[0], config, SEEDS, True, LANES, trace=True)
            spectra[truth] = (result["trace_spectrum"]["E"], result["trace_spectrum"]["peak_positions"])
        return spectra

    spectra = spectra_of_channels()

    energies, peaks = spectra["30, 52"]
    early = next(s for s in peaks if energies[s] > HALF_SCALE)
    single, single_peaks = spectra["50.5"]
    top = max(single_peaks, key=lambda s: single[s])
    cells = [
        ("30, 52", energies[early]),
        ("50.5", single[top]),
        ("30, 52", energies[early] + 1),
        ("30, 60", 0),
        ("30, 52", 0xFFFFF),
    ]
    for number, (truth, level) in enumerate(cells):
        cell_energies, cell_peaks = spectra[truth]
        new = first_path(cell_energies, cell_peaks, level)
        script.config(64, 1, window=0, iterations=1, comb=1, threshold=level)
        script.cell(number, channels[truth])
        beat = script.model.expected[-3][1]
        if (beat >> 61 & 1, beat >> 53 & 0xFF) != ((0, 0) if new is None else (1, new)):
            raise RuntimeError(f"threshold row {number}: the model reports another first path")
        if level == 0:
            purpose = f"threshold 0: the first peak is the first path, {new}"
        elif level == 0xFFFFF:
            purpose = "threshold 0xFFFFF, above every energy: no first path"
        elif level == energies[early] + 1 and truth == "30, 52":
            if new == early:
                raise RuntimeError(f"threshold row {number}: one LSB above the peak at {early} still takes it")
            purpose = f"threshold one LSB above the energy at delay {early}: first path {new}"
        else:
            if new is None or cell_energies[new] != level:
                raise RuntimeError(f"threshold row {number}: the threshold equals no peak's energy")
            purpose = describe_threshold(level, cell_energies, cell_peaks)
        script.note(purpose, "64 x 1, 1 it", truth, channels[truth], 0, level)
    add_peak_counts(script, len(cells))
    script.end()
    return script


# Seeds of 0 give every delay the same energy, so the standard seeds at a few delays alone make
# exactly that many peaks. Each new seed table waits for the reports before it, because a complete
# cell reads the seeds when its spectrum runs.
COUNT_PATHS = [(1.0, 40.0), (0.8, 120.0), (0.6, 200.0)]


def add_peak_counts(script, first):
    samples = repetitions(64, 1, COUNT_PATHS, 7000, snr_db=30, seed=95)
    truth = ", ".join(f"{d:g}" for _, d in COUNT_PATHS)

    def check(count):
        header = script.model.expected[-4][1]
        if header >> 16 & 7 != count:
            cell = header >> 56 & 0x3F
            raise RuntimeError(f"peak count cell {cell}: the model counts {header >> 16 & 7} peaks, not {count}")

    # counts 4, then 0 to 3
    script.wait_out()
    script.config(64, 1, window=0, iterations=2, comb=2)
    script.seeds()
    script.cell(first, samples)
    check(4)
    script.note("standard seeds: the first four of many peaks", "64 x 1, 2 it", truth, samples)
    tables = [
        ((), "seeds 0 at every delay, a flat spectrum: no peaks"),
        ((40,), "standard seeds at delay 40 alone, 0 elsewhere: one peak"),
        ((40, 120), "standard seeds at delays 40 and 120 alone: two peaks"),
        ((40, 120, 200), "standard seeds at delays 40, 120 and 200 alone: three peaks"),
    ]
    for number, (delays, purpose) in enumerate(tables, 1):
        script.wait_out()
        script.seeds([SEEDS[m] if m in delays else (0, 0) for m in range(fpe.POSITIONS)])
        script.cell(first + number, samples)
        check(len(delays))
        script.note(purpose, "64 x 1, 2 it", truth)

    # cells without a spectrum after three peaks
    two = repetitions(64, 2, COUNT_PATHS, 7000, snr_db=30, seed=96)
    script.wait_out()
    script.config(64, 2, window=0, iterations=2, comb=2)
    script.repetition(first + 5, two[0], first=True)
    script.repetition(first + 5, two[1], stop=3)
    script.estimate(first + 5, 12, two[1], tlast=1)
    check(0)
    script.note("TLAST early in repetition 2, partial with 1 repetition", "64 x 2", "")
    script.wait_out()
    for index in range(16, 64, 4):
        script.estimate(first + 5, index, two[1], tlast=int(index == 60))
    script.seeds(stop=1)
    script.cell(first + 6, two)
    check(0)
    script.note("seed packet started and not finished, no seeds", "64 x 2, 2 it", truth, two)


GROUPS = [workload, multipath, separation, four_paths, corners, framing, reset, stall, handover, threshold]


def write_readme(scripts):
    lines = [
        "Test cases",
        "==========",
        "",
        "This file is generated by tests/gen_cases.py and must not be edited by hand.",
        "Each case NAME is an event script NAME.in and the expected report beats NAME.exp.",
        f"The expected beats hold for LANES = {LANES}, the default of fpe_top, because the column",
        "exponents depend on the lane count.",
        "Delays are in search-grid steps (one eighth of an IFFT bin).",
        "The float reference is the first peak at or above the threshold of a float subspace spectrum",
        "of the same sums (forward-backward covariance, four eigenvectors).",
        "",
    ]
    for script in scripts:
        beats = script.model.expected
        lines += [script.name, "-" * len(script.name), "", script.title + ".", "",
                  f"{len(script.words)} events, {len(beats)} report beats.", ""]
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Row", "     - Purpose", "     - Size", "     - True delays",
                  "     - Float reference", "     - Model"]
        for number, row in enumerate(script.rows):
            report = describe_report(row["beats"])
            reference = ""
            if row["samples"] is not None and row["truth"] not in ("", "none"):
                found = float_reference(row["samples"], row["window"], row["threshold"])
                reference = f"{found[0]} (E {found[1]:.3f})" if found else "none"
            lines += [f"   * - {number}", f"     - {row['purpose']}", f"     - {row['size']}",
                      f"     - {row['truth']}", f"     - {reference}", f"     - {report}"]
        lines.append("")
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="case groups to write, all if none")
    args = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    scripts = []
    for group in GROUPS:
        if args.names and group.__name__ not in args.names:
            continue
        script = group()
        script.write()
        scripts.append(script)
        print(f"{script.name}: {len(script.words)} events, {len(script.model.expected)} report beats")
    if not args.names:
        write_readme(scripts)


if __name__ == "__main__":
    main()
