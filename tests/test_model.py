import glob
import math
import os
import random
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(REPO, "model"))

import fpe_model as fpe  # noqa: E402

SEEDS = [(round(16384 * math.cos(-2 * math.pi * m / 256)), round(16384 * math.sin(-2 * math.pi * m / 256)))
         for m in range(256)]
ONE = 1 << 14


def random_cell(n, rng, bits=14):
    top = 1 << (bits - 1)
    return [(rng.randrange(-top, top), rng.randrange(-top, top)) for _ in range(n)]


def path_cell(n, paths, amplitude):
    samples = []
    for k in range(n):
        value = sum(g * complex(math.cos(-2 * math.pi * k * d / 256), math.sin(-2 * math.pi * k * d / 256))
                    for g, d in paths)
        samples.append((round(amplitude * value.real), round(amplitude * value.imag)))
    return samples


def config(n, iterations=2, window=0, threshold=16 * ONE, reps=1):
    return {"n": n, "reps": reps, "window": window, "iterations": iterations, "comb": 0,
            "threshold": threshold}


# PRIMITIVES

def test_rshr_rounds_half_up():
    assert fpe.rshr(-3, 1) == -1
    assert fpe.rshr(-1, 1) == 0
    assert fpe.rshr(1, 1) == 1
    assert fpe.rshr(3, 1) == 2
    assert fpe.rshr(-5, 2) == -1
    assert fpe.rshr(-6, 2) == -1
    assert fpe.rshr(-7, 2) == -2
    assert fpe.rshr(7, 0) == 7


def test_saturation():
    assert fpe.sat(40000, 16) == 32767
    assert fpe.sat(-40000, 16) == -32768
    assert fpe.sat(-32768, 16) == -32768
    assert fpe.usat(-1, 20) == 0
    assert fpe.usat(1 << 20, 20) == (1 << 20) - 1
    assert fpe.conj((5, -32768), 16) == (5, 32767)
    assert fpe.cshift_sat((65535, -65537), 1, 16) == (32767, -32768)


def test_input_exponent():
    assert fpe.input_exponent([(0, 0)]) == 0
    assert fpe.input_exponent([(4095, -4096)]) == 0
    assert fpe.input_exponent([(0, 8192)]) == 1
    assert fpe.input_exponent([(-(1 << 23), 0)]) == 11


# COVARIANCE

def test_recursion_matches_direct_sums():
    rng = random.Random(1)
    for n in (32, 47 * 4, 256):
        h = random_cell(n, rng)
        _, upper, _, _, _ = fpe.covariance(h, n)
        k_count = n - 31
        for i in range(32):
            for j in range(i, 32):
                direct = [0, 0]
                for k in range(k_count):
                    a, b = h[k + i], h[k + j]
                    direct[0] += a[0] * b[0] + a[1] * b[1]
                    direct[1] += a[1] * b[0] - a[0] * b[1]
                assert upper[i][j - i] == tuple(direct), (n, i, j)


def test_averaged_matrix_is_hermitian():
    rng = random.Random(2)
    h = random_cell(128, rng)
    _, _, e_cov, averaged, lane = fpe.covariance(h, 128)
    assert e_cov > 0
    for i in range(32):
        assert averaged[i][i][1] == 0
        assert lane[i][i][1] == 0
        for j in range(32):
            assert averaged[j][i] == fpe.conj(averaged[i][j], 24)
            assert averaged[i][j] == averaged[31 - j][31 - i]


# SUBSPACE

def iterate(sums, n, iterations, lanes=8):
    result = fpe.process_cell(sums, config(n, iterations), SEEDS, True, lanes, trace=True)
    return result, result["trace"]["iterations"][-1]


def test_subspace_is_orthonormal():
    rng = random.Random(3)
    for lanes in (4, 8):
        _, last = iterate(random_cell(96, rng), 96, 3, lanes)
        q = last["q"]
        assert not any(last["dropped"])
        for c in range(4):
            for k in range(4):
                real = sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(q[c], q[k]))
                imag = sum(a[0] * b[1] - a[1] * b[0] for a, b in zip(q[c], q[k]))
                target = (1 << 30) if c == k else 0
                # A few LSB of each 16-bit entry over 32 entries.
                assert abs(real - target) < 8 * 32 * 32768, (lanes, c, k, real)
                assert abs(imag) < 8 * 32 * 32768, (lanes, c, k, imag)


def test_energy_bounded_for_full_rank():
    rng = random.Random(4)
    result, _ = iterate(random_cell(128, rng), 128, 2)
    assert max(result["trace_spectrum"]["E"]) <= 32 * ONE + 256


def test_rank_one_drops_dependent_columns():
    result, last = iterate(path_cell(64, [(1.0, 70.0)], 14000), 64, 1)
    assert last["dropped"] == [False, True, True, True]
    energies = result["trace_spectrum"]["E"]
    assert max(energies) <= 32 * ONE + 512
    assert result["first"]["delay"] == 70


def test_weak_path_keeps_its_column():
    result, last = iterate(path_cell(128, [(10 ** -1.5, 92.0), (1.0, 100.0)], 14000), 128, 2)
    assert last["dropped"][:2] == [False, False]
    peaks = fpe.find_peaks(result["trace_spectrum"]["E"])
    assert 92 in peaks and 100 in peaks
    assert result["first"]["delay"] == 92


# Entries 0, 8, 16 and 24 of two steering vectors 32 or 64 positions apart share one phase ratio,
# so a start on those columns has rank one and loses the earlier path.
@pytest.mark.parametrize("early, spacing", [(85, 32), (173, 64), (20, 96), (40, 128)])
def test_earlier_path_of_a_grid_spaced_pair(early, spacing):
    cell = path_cell(256, [(0.5, float(early)), (1.0, float(early + spacing))], 12000)
    result = fpe.process_cell(cell, config(256, iterations=8, window=(early - 40) % 256, threshold=8 * ONE),
                              SEEDS, True)
    assert result["first"] is not None and result["first"]["delay"] == early


# Columns 0 and 16 of the start are proportional for paths on one grid of 16 positions, and 0, 57,
# 142 and 199 give a nearly singular start. The dropped column must be copied again.
@pytest.mark.parametrize("offsets", [(32, 64, 96), (16, 32, 48), (57, 142, 199), (8, 24, 40)])
@pytest.mark.parametrize("iterations, lanes", [(2, 8), (8, 8), (8, 4)])
def test_four_paths_on_a_nearly_singular_start_keep_every_path(offsets, iterations, lanes):
    delays = [30] + [30 + o for o in offsets]
    paths = [(0.5, float(delays[0]))] + [(1.0, float(d)) for d in delays[1:]]
    assert_every_path_kept(paths, delays, 10, iterations, lanes)


def assert_every_path_kept(paths, delays, window, iterations, lanes):
    result = fpe.process_cell(path_cell(256, paths, 5000),
                              config(256, iterations=iterations, window=window, threshold=8 * ONE),
                              SEEDS, True, lanes, trace=True)
    energies = result["trace_spectrum"]["E"]
    assert min(energies[(d - window) % 256] for d in delays) >= 16 * ONE
    assert result["first"] is not None and result["first"]["delay"] == delays[0]


def test_dropped_column_is_copied_as_a_unit_vector():
    result, _ = iterate(path_cell(64, [(1.0, 70.0)], 14000), 64, 3)
    products = result["trace"]["iterations"]
    assert products[0]["dropped"] == [False, True, True, True]
    for c in (1, 2, 3):
        j = (fpe.START_COLUMNS[c] + 1) % 32
        assert products[1]["copied"][c]
        assert products[1]["P"][c] == [((1 << 15) - 1, 0) if i == j else (0, 0) for i in range(32)]
        assert not products[2]["copied"][c]
        assert products[2]["P"][c] == fpe.multiply(result["trace"]["R16"], products[1]["q"][c])


# From eight iterations on no column is copied in the last two products, so no such cell takes an extra
# product. An empty cell drops every column whenever its input is zero.
@pytest.mark.parametrize("iterations", [8, 12])
def test_no_copy_in_the_last_two_products(iterations):
    result, _ = iterate([(0, 0)] * 64, 64, iterations)
    products = result["trace"]["iterations"]
    assert len(products) == iterations
    assert any(products[1]["copied"])
    assert not any(products[-1]["copied"]) and not any(products[-2]["copied"])


# A copy in a cell of two paths holds residue near 2^-22 of its energy. With the start's limit it
# enters the subspace and a sidelobe before the main path becomes the first path.
@pytest.mark.parametrize("n, paths, seed, main", [(36, [(1.0, 69.4), (0.31, 88.2)], 454, 69),
                                                  (64, [(1.0, 46.5), (0.78, 60.1)], 880, 46)])
def test_copies_of_residue_stay_out(n, paths, seed, main):
    sys.path.insert(0, HERE)
    import gen_cases

    samples = gen_cases.repetitions(n, 1, paths, 5000, snr_db=30, seed=seed)
    for iterations in (2, 8):
        result = fpe.process_cell(samples[0], config(n, iterations=iterations, threshold=8 * ONE), SEEDS, True,
                                  trace=True)
        assert result["first"]["delay"] == main
        assert max(result["trace_spectrum"]["E"]) <= 32 * ONE + 512


# A path 25 dB below the other three keeps only 2^-18 to 2^-21 of its copy's energy, so the copy must
# keep the start's limit and not a higher one. 28 dB holds from eight iterations.
WEAK_PATH_CASES = [(cell + run) for cell in ((20, (57, 142, 199), 25), (234, (8, 24, 32), 25),
                                             (254, (11, 42, 62), 25))
                   for run in ((3, 8), (8, 8), (8, 6))] + [(181, (32, 64, 96), 28, 8, 8)]


@pytest.mark.parametrize("early, offsets, below, iterations, lanes", WEAK_PATH_CASES)
def test_weak_earliest_path_returns_through_its_copy(early, offsets, below, iterations, lanes):
    delays = [early] + [(early + o) % 256 for o in offsets]
    paths = [(0.4 * 10 ** (-below / 20), float(delays[0]))] + [(0.4, float(d)) for d in delays[1:]]
    assert_every_path_kept(paths, delays, (early - 40) % 256, iterations, lanes)


# Four clean paths 5 to 8 positions apart at N = 36. The fourth eigenvalue lies 37 to 43 dB below the
# largest, so a start column of R16 holds the fourth path with 2^-24 to 2^-29 of its energy and
# Gram-Schmidt drops it. Its unit copy brings it back, and the probe keeps it. The float reference
# resolves the earliest path in every cell, 0.5 to 1.2 above the dip to the next peak. Release 1.9
# reported another first path in each.
def tight_cells():
    sys.path.insert(0, HERE)
    import gen_cases

    for samples, delays, window in gen_cases.tight_cells():
        sums = [(sum(rep[k][0] for rep in samples), sum(rep[k][1] for rep in samples)) for k in range(36)]
        yield sums, delays, window, len(samples)


def test_float_reference_resolves_the_tight_clusters():
    sys.path.insert(0, HERE)
    import gen_cases

    for samples, delays, window, _ in tight_cells():
        first, clearance = gen_cases.float_first_path([complex(*x) for x in samples], window, 8 * ONE)
        assert first == delays[0] and clearance >= 0.4, (delays, first, clearance)


@pytest.mark.parametrize("lanes", [8, 6, 4])
def test_tight_clean_cluster_keeps_every_path(lanes):
    samples, delays, window, _ = next(tight_cells())
    result = fpe.process_cell(samples, config(36, iterations=8, window=window, threshold=8 * ONE), SEEDS, True,
                              lanes, trace=True)
    energies = result["trace_spectrum"]["E"]
    assert min(energies[(d - window) % 256] for d in delays) >= 16 * ONE
    assert result["first"] is not None and result["first"]["delay"] == delays[0]


@pytest.mark.parametrize("cell", range(1, 6))
def test_tight_noisy_cluster_reports_the_earliest_path(cell):
    samples, delays, window, reps = list(tight_cells())[cell]
    result = fpe.process_cell(samples, config(36, iterations=8, window=window, threshold=8 * ONE, reps=reps),
                              SEEDS, True)
    assert result["first"] is not None and result["first"]["delay"] == delays[0]


def test_copy_kept_in_the_last_product_gets_one_more():
    paths = [(0.4 * 10 ** (-22 / 20), 3.0)] + [(0.4, float(3 + o)) for o in (57, 142, 199)]
    result = fpe.process_cell(path_cell(256, paths, 5000), config(256, iterations=2, window=219,
                                                                  threshold=8 * ONE), SEEDS, True, trace=True)
    products = result["trace"]["iterations"]
    assert len(products) == 3
    assert any(products[1]["copied"]) and not any(products[2]["copied"])
    assert result["first"]["delay"] == 3


def test_copy_kept_in_the_second_last_product_gets_one_more():
    paths = [(0.4 * 10 ** (-25 / 20), 20.0)] + [(0.4, float(20 + o)) for o in (57, 142, 199)]
    result = fpe.process_cell(path_cell(256, paths, 5000), config(256, iterations=3, window=236,
                                                                  threshold=8 * ONE), SEEDS, True, trace=True)
    products = result["trace"]["iterations"]
    assert len(products) == 4
    assert any(products[1]["copied"])
    assert result["first"]["delay"] == 20


# Four paths of 6,000, the earliest below the others, with two repetitions of noise 20, drawn as
# the start sweep draws them (the seed list follows the offsets).
def weak_earliest_cell(offsets, n, below, iterations, seed):
    import numpy as np

    rng = np.random.default_rng(list(offsets) + seed)
    early = int(rng.integers(0, 256))
    delays = [(early + o) % 256 for o in offsets]
    amplitudes = [6000 * 10 ** (-below / 20), 6000, 6000, 6000]
    phases = rng.uniform(0, 2 * np.pi, 4)
    k = np.arange(n)
    clean = sum(a * np.exp(-2j * np.pi * k * d / 256 + 1j * p) for a, d, p in zip(amplitudes, delays, phases))
    sums = np.zeros(n, dtype=complex)
    for _ in range(2):
        noisy = clean + 20 * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
        sums += np.round(noisy.real) + 1j * np.round(noisy.imag)
    result = fpe.process_cell([(int(v.real), int(v.imag)) for v in sums],
                              config(n, iterations=iterations, window=(early - 32) % 256, threshold=8 * ONE, reps=2),
                              SEEDS, True, trace=True)
    return early, result


# Paths on one grid of 16 positions drop start column 2, and the missing strong path enters through
# the unit copy of product 1 only in product 2, where it moves the weak path, 28 dB below, to column
# 3. At four iterations that leaves the weak path two products, and its peak came out one position
# late (78 for 77) until a copy kept in one of the last three products got one more product.
def test_copy_kept_in_the_third_last_product_gets_one_more():
    early, result = weak_earliest_cell((0, 64, 96, 176), 64, 28, 4, [64, 28, 4, 2, 5])
    products = result["trace"]["iterations"]
    assert early == 77 and products[0]["dropped"][2] and any(products[1]["copied"])
    assert len(products) == 5
    assert result["first"]["delay"] == early


# A cluster at 22, 29, 34 and 41 at N = 36, the earliest 6 dB below, whose fourth eigenvalue lies
# 47 dB below the largest, 2 dB above the rounding floor of R16. Its column stands 2 bits above the
# probe's reference, so only the small margin keeps it.
def test_probe_keeps_a_weak_path_at_the_rounding_floor():
    import numpy as np

    rng = np.random.default_rng([36, 6, 160, 46])
    gaps = rng.integers(5, 9, 3)
    early = int(rng.integers(0, 256))
    delays = [early] + [int(early + g) % 256 for g in np.cumsum(gaps)]
    assert delays == [22, 29, 34, 41]
    amplitudes = [6000 * 10 ** (-6 / 20), 6000, 6000, 6000]
    phases = rng.uniform(0, 2 * np.pi, 4)
    k = np.arange(36)
    clean = sum(a * np.exp(-2j * np.pi * k * d / 256 + 1j * p) for a, d, p in zip(amplitudes, delays, phases))
    sums = np.zeros(36, dtype=complex)
    for _ in range(2):
        noisy = clean + 20 * (rng.standard_normal(36) + 1j * rng.standard_normal(36))
        sums += np.round(noisy.real) + 1j * np.round(noisy.imag)
    window = (early - 32) % 256
    result = fpe.process_cell([(int(v.real), int(v.imag)) for v in sums],
                              config(36, iterations=8, window=window, threshold=8 * ONE, reps=2), SEEDS, True,
                              trace=True)
    probe = result["trace"]["probe"]
    last = result["trace"]["iterations"][-1]
    assert last["largest"] - probe["reference"] >= fpe.PROBE_FLOOR_GAP
    assert probe["margin"] == fpe.PROBE_MARGIN_FLOOR
    assert last["levels"][3] < probe["reference"] + fpe.PROBE_MARGIN_NOISE
    assert probe["dropped"] == [False] * 4
    assert result["first"]["delay"] == early


# Noise of five snapshots leaves a column 4 to 8 bits above the probe in the residue cell at N = 36,
# which the noise margin drops, with the probe's two products.
def test_probe_drops_a_noise_column():
    sys.path.insert(0, HERE)
    import gen_cases

    samples = gen_cases.repetitions(36, 1, [(1.0, 69.4), (0.31, 88.2)], 5000, snr_db=30, seed=454)
    result = fpe.process_cell(samples[0], config(36, iterations=8, threshold=8 * ONE), SEEDS, True, trace=True)
    probe = result["trace"]["probe"]
    last = result["trace"]["iterations"][-1]
    assert not any(last["dropped"])
    assert probe["margin"] == fpe.PROBE_MARGIN_NOISE
    assert probe["dropped"][2] and probe["dropped"][3]
    assert result["first"]["delay"] == 69


# In a noiseless cell of one path the rest of the probe's first product keeps less than 2^-22 of the
# product. Dropped by Gram-Schmidt's test, it left a reference of 0 and rounding columns put a peak
# ahead of the path (20 for 36, 158 for 185), so the rest is normalized unless it is zero.
@pytest.mark.parametrize("n, iterations, delay", [(256, 5, 36), (48, 15, 185)])
def test_probe_rest_is_normalized(n, iterations, delay):
    result = fpe.process_cell(path_cell(n, [(1.0, float(delay))], 6000),
                              config(n, iterations=iterations, window=delay - 32, threshold=8 * ONE), SEEDS, True,
                              trace=True)
    probe = result["trace"]["probe"]
    assert probe["passes"][0]["n"] << fpe.DROP_SHIFT < sum(fpe.energy(x) for x in probe["passes"][0]["a"])
    assert probe["reference"] > 0
    assert result["first"]["delay"] == delay


# After three iterations the subspace of four paths with the earliest 22 dB below has not settled, and
# what the complement still holds of the paths lifts the probe's reference above the weak path's
# column. A column within 22 bits of the largest E0 is kept.
def test_probe_keeps_a_column_near_the_largest():
    early, result = weak_earliest_cell((0, 27, 39, 111), 256, 22, 3, [3, 8, 22, 1])
    probe = result["trace"]["probe"]
    last = result["trace"]["iterations"][-1]
    assert last["levels"][3] < probe["reference"] + probe["margin"]
    assert last["levels"][3] + fpe.PROBE_KEEP >= last["largest"]
    assert not probe["dropped"][3]
    assert result["first"]["delay"] == early


def test_energy_bounded_for_rank_two():
    sys.path.insert(0, HERE)
    import gen_cases

    reps = gen_cases.repetitions(32, 2, [(1.0, 33.0), (0.5, 48.0)], 5000, snr_db=30, seed=41)
    cell = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(*reps)]
    result, _ = iterate(cell, 32, 1)
    assert max(result["trace_spectrum"]["E"]) <= 32 * ONE + 512


# RECIPROCAL SQUARE ROOT

def test_seed_table_formula():
    for index in range(16, 64):
        y = fpe.RSQRT_SEEDS[index]
        # Exact test of round(2^17 / sqrt(index + 0.5)) with halves up.
        assert (2 * y - 1) ** 2 * (2 * index + 1) <= 2 ** 37 < (2 * y + 1) ** 2 * (2 * index + 1)


def test_rsqrt_accuracy():
    rng = random.Random(5)
    values = list(range(1, 70000)) + [rng.randrange(1, 1 << 40) for _ in range(20000)]
    for n in values:
        y, t = fpe.rsqrt(n)
        assert t % 2 == 0
        exact = 2.0 ** (22 + t / 2) / math.sqrt(n)
        assert abs(y - exact) <= exact * 2.0 ** -12, n


def test_rsqrt_table_file_is_current(tmp_path):
    fresh = tmp_path / "seed.sv"
    fpe.write_rsqrt_table(str(fresh))
    with open(os.path.join(REPO, "rtl", "fpe_rsqrt_seed.sv")) as handle:
        assert handle.read() == fresh.read_text()


# SPECTRUM

def test_phasors_follow_the_delay_grid():
    worst = 0
    for m in range(256):
        sequence = fpe.phasors(SEEDS[m])
        for n, (i, q) in enumerate(sequence):
            angle = -2 * math.pi * m * n / 256
            worst = max(worst, abs(i - 16384 * math.cos(angle)), abs(q - 16384 * math.sin(angle)))
    assert worst < 32


def test_energy_of_a_steering_vector():
    subspace = [[(0, 0)] * 32 for _ in range(4)]
    for n in range(32):
        angle = -2 * math.pi * 40 * n / 256
        subspace[0][n] = (round(32768 / math.sqrt(32) * math.cos(angle)),
                          round(32768 / math.sqrt(32) * math.sin(angle)))
    energies, _, _ = fpe.spectrum(subspace, SEEDS, 0)
    assert abs(energies[40] - 32 * ONE) < 512
    assert energies[48] < ONE // 64


# PEAKS

def test_peak_rules():
    energies = [0] * 256
    energies[0] = 900
    energies[1] = 10
    energies[3:6] = [50, 60, 40]
    energies[10:14] = [70, 80, 80, 20]
    energies[20:24] = [30, 90, 90, 95]
    energies[254] = 5
    energies[255] = 1
    assert fpe.find_peaks(energies) == [4, 11, 23, 254]
    peaks, first, four = fpe.select_paths(energies, 79, 250)
    assert first == {"position": 11, "delay": 5, "energy": 80}
    assert [p["delay"] for p in four] == [254, 5, 17, 248]
    _, first, _ = fpe.select_paths(energies, 80, 250)
    assert first == {"position": 11, "delay": 5, "energy": 80}
    _, first, _ = fpe.select_paths(energies, 95, 0)
    assert first == {"position": 23, "delay": 23, "energy": 95}
    _, first, _ = fpe.select_paths(energies, 96, 0)
    assert first is None


def test_peak_edges_and_trailing_plateau():
    energies = [0] * 256
    energies[255] = 9
    energies[252:255] = [3, 7, 7]
    assert fpe.find_peaks(energies) == []
    energies[1] = 4
    energies[255] = 0
    assert fpe.find_peaks(energies) == [1, 253]
    assert fpe.find_peaks([5] * 256) == []


# STREAM FRAMING

class Stream:
    def __init__(self):
        self.model = fpe.StreamModel()

    def beat(self, kind, tlast=0, index=0, cell=0, first=0, data=0):
        tuser = (first << 18) | (kind << 16) | (cell << 10) | index
        self.model.event(fpe.EVENT_BEAT, tlast, tuser, data)

    def config(self, n=32, reps=1, tlast=1, **fields):
        self.beat(fpe.KIND_CONFIG, tlast, data=fpe.encode_config(n, reps, **{"window": 0, "iterations": 1,
                                                                            **fields}))

    def seeds(self, table=SEEDS):
        for b in range(64):
            self.beat(fpe.KIND_SEED, int(b == 63), 4 * b, data=fpe.pack_lanes(table[4 * b:4 * b + 4]))

    def repetition(self, cell, first=True, beats=8, stop=None, n=32, samples=None):
        for b in range(n // 4):
            if stop is not None and b == stop:
                return
            values = samples[4 * b:4 * b + 4] if samples else [(100 * b + s, -50 * s) for s in range(4)]
            self.beat(fpe.KIND_ESTIMATE, int(b == n // 4 - 1), 4 * b, cell, int(first and b == 0),
                      fpe.pack_lanes(values))

    def wait(self):
        self.model.event(fpe.EVENT_WAIT_OUT, value=len(self.model.expected))

    def headers(self):
        return [data for _, data in self.model.expected[0::4]]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def test_drops_before_configuration_and_malformed():
    stream = Stream()
    stream.repetition(1)
    stream.beat(fpe.KIND_RESERVED, 1)
    stream.config(n=36, reps=1)
    stream.config(n=34, reps=1)
    stream.config(n=32, reps=33)
    stream.config(n=32, reps=1, tlast=0)
    stream.config(n=32, reps=1, window=7)
    stream.seeds()
    stream.repetition(2)
    header = stream.headers()[0]
    assert field(header, 0, 16) == 8 + 1 + 3
    assert field(header, 56, 6) == 2
    assert field(header, 25, 8) == 7
    assert field(header, 52, 4) == 0


def test_early_tlast_makes_partial_and_counts_the_closing_beat():
    stream = Stream()
    stream.config(reps=2)
    stream.seeds()
    stream.repetition(3)
    stream.beat(fpe.KIND_ESTIMATE, 1, 0, 3, 0)
    header = stream.headers()[0]
    assert field(header, 52, 1) == 1
    assert field(header, 37, 6) == 1
    assert field(header, 0, 16) == 1
    assert field(header, 43, 9) == 0
    assert stream.model.expected[1][1] == 1 << 62
    assert stream.model.expected[3] == (1, 3 << 62)
    with pytest.raises(fpe.AmbiguousScript):
        stream.beat(fpe.KIND_ESTIMATE, 1, 4, 3, 0)


def test_restart_and_cell_change():
    stream = Stream()
    stream.config(reps=2)
    stream.seeds()
    stream.repetition(4, stop=3)
    stream.repetition(5)
    stream.repetition(5, first=False)
    assert [field(h, 56, 6) for h in stream.headers()] == [4, 5]
    assert [field(h, 52, 1) for h in stream.headers()] == [1, 0]
    stream.wait()
    stream.repetition(6)
    stream.beat(fpe.KIND_ESTIMATE, 0, 0, 7, 0)
    assert field(stream.headers()[2], 37, 6) == 1
    assert field(stream.headers()[2], 0, 16) == 1


def test_seed_flag_and_broken_packet():
    stream = Stream()
    stream.config()
    stream.repetition(1)
    assert field(stream.headers()[0], 53, 1) == 1
    assert field(stream.headers()[0], 54, 1) == 0
    stream.wait()
    stream.beat(fpe.KIND_SEED, 0, 0, data=0)
    stream.beat(fpe.KIND_SEED, 0, 8, data=0)
    stream.beat(fpe.KIND_SEED, 1, 252, data=0)
    stream.repetition(2)
    assert field(stream.headers()[1], 53, 1) == 1
    assert field(stream.headers()[1], 0, 16) == 2
    stream.wait()
    stream.seeds()
    stream.repetition(3)
    assert field(stream.headers()[2], 53, 1) == 0


def test_configuration_applies_to_the_next_cell():
    stream = Stream()
    stream.config(reps=2, comb=3)
    stream.seeds()
    stream.repetition(1)
    stream.config(reps=1, comb=9)
    stream.repetition(1, first=False)
    stream.repetition(2)
    assert [field(h, 33, 4) for h in stream.headers()] == [3, 9]


def test_reset_cuts_report_and_clears_state():
    stream = Stream()
    stream.config()
    stream.seeds()
    stream.repetition(1)
    stream.repetition(2)
    stream.model.event(fpe.EVENT_WAIT_OUT, value=6)
    stream.model.event(fpe.EVENT_RESET, value=3)
    assert len(stream.model.expected) == 6
    stream.repetition(3)
    stream.config()
    stream.repetition(4)
    assert len(stream.model.expected) == 10
    header = stream.model.expected[6][1]
    assert field(header, 56, 6) == 4
    assert field(header, 0, 16) == 8
    assert field(header, 53, 1) == 1


def test_reset_without_wait_is_ambiguous():
    stream = Stream()
    stream.config()
    stream.repetition(1)
    with pytest.raises(fpe.AmbiguousScript):
        stream.model.event(fpe.EVENT_RESET, value=3)


# PEAK COUNT

def valid_peaks(beats):
    return sum(field(word, bit, 1) for _, word in beats[2:4] for bit in (61, 30))


# Seeds of 0 give every delay the same low energy, so the standard seeds at the path delays alone
# leave one peak at each of them.
@pytest.mark.parametrize("delays", [(), (40,), (40, 120), (40, 120, 200), None])
def test_header_counts_the_reported_peaks(delays):
    samples = path_cell(64, [(1.0, 40.0), (0.8, 120.0), (0.6, 200.0)], 5000)
    count = 4 if delays is None else len(delays)
    table = SEEDS if delays is None else [SEEDS[m] if m in delays else (0, 0) for m in range(256)]
    stream = Stream()
    stream.config(n=64, iterations=2)
    stream.seeds(table)
    stream.repetition(1, n=64, samples=samples)
    header = stream.headers()[0]
    assert field(header, 16, 3) == count
    assert valid_peaks(stream.model.expected) == count
    assert field(header, 19, 2) == 0
    assert field(header, 54, 1) == int(count == 0)


def test_cells_without_a_spectrum_count_no_peaks():
    stream = Stream()
    stream.config(reps=2)
    stream.seeds()
    stream.repetition(1)
    stream.repetition(1, first=False)
    stream.wait()
    stream.repetition(2)
    stream.beat(fpe.KIND_ESTIMATE, 1, 0, 2, 0)
    stream.wait()
    stream.beat(fpe.KIND_SEED, 0, 0, data=0)
    stream.repetition(3)
    stream.repetition(3, first=False)
    headers = stream.headers()
    assert [field(h, 52, 2) for h in headers] == [0, 1, 2]
    assert [field(h, 16, 5) for h in headers] == [4, 0, 0]
    assert valid_peaks(stream.model.expected[0:4]) == 4


# CASE FILES

@pytest.mark.parametrize("path", sorted(glob.glob(os.path.join(HERE, "cases", "*.in"))))
def test_case_files_are_current(path):
    with open(path[:-3] + ".exp") as handle:
        stored = [line for line in handle if not line.startswith("//")]
    sys.path.insert(0, HERE)
    import gen_cases

    assert "".join(stored) == fpe.format_expected(fpe.run_case(path, gen_cases.LANES).expected)
