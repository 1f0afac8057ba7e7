#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fpe_model as fpe  # noqa: E402

ENERGY_ONE = 1 << 14
with open(os.path.join(ROOT, "rtl", "fpe_top.sv")) as source:
    LANES = int(re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", source.read())[1])
LAST_INDEX = fpe.POSITIONS - 4

# Beat groups of the bench: sent in order, except that the packet's last beat waits for the swept delay
GROUP_BEFORE = 0
GROUP_CELL = 1
GROUP_LAST_SEED = 2
GROUP_LATER = 3

# Window 252 puts the last beat's four seeds at search positions 0 to 3 of the raced cell, and
# window 200 puts them at positions 52 to 55 of the later cells, next to their paths.
RACED = {"n": 32, "reps": 1, "window": 252, "iterations": 1, "comb": 1, "threshold": 2 * ENERGY_ONE}
LATER = {"n": 64, "reps": 1, "window": 200, "iterations": 4, "comb": 2, "threshold": 2 * ENERGY_ONE}
RACED_DELAY = 254.0
LATER_DELAYS = (253.0, 255.0)


def channel(rng, n, delay, amplitude, noise):
    k = np.arange(n)
    clean = amplitude * np.exp(-2j * np.pi * k * delay / fpe.POSITIONS + 1j * rng.uniform(0, 2 * np.pi))
    noisy = clean + noise * (rng.standard_normal(n) + 1j * rng.standard_normal(n))
    return [(int(np.clip(np.round(v.real), -32768, 32767)), int(np.clip(np.round(v.imag), -32768, 32767)))
            for v in noisy]


class Race:
    def __init__(self):
        rng = np.random.default_rng(252)
        self.table = [(round(16384 * math.cos(2 * math.pi * m / fpe.POSITIONS)),
                       round(-16384 * math.sin(2 * math.pi * m / fpe.POSITIONS))) for m in range(fpe.POSITIONS)]
        self.raced = channel(rng, RACED["n"], RACED_DELAY, 6000, 20)
        self.later = [channel(rng, LATER["n"], delay, 6000, 20) for delay in LATER_DELAYS]
        self.beats = []

    def beat(self, group, kind, tlast=0, index=0, cell=0, first=0, data=0):
        tuser = (first << 18) | (kind << 16) | (cell << 10) | index
        self.beats.append((group, tlast, tuser, data))

    def config(self, group, config):
        data = fpe.encode_config(config["n"], config["reps"], config["window"], config["iterations"],
                                 config["comb"], config["threshold"])
        self.beat(group, fpe.KIND_CONFIG, 1, data=data)

    def seed(self, group, index, table):
        self.beat(group, fpe.KIND_SEED, int(index == LAST_INDEX), index, data=fpe.pack_lanes(table[index:index + 4]))

    def cell(self, group, number, samples):
        beats = len(samples) // 4
        for b in range(beats):
            self.beat(group, fpe.KIND_ESTIMATE, int(b == beats - 1), 4 * b, number, int(b == 0),
                      fpe.pack_lanes(samples[4 * b:4 * b + 4]))

    def stream(self, last_seed_after_cell, table=None):
        table = table or self.table
        self.beats = []
        self.config(GROUP_BEFORE, RACED)
        for index in range(0, LAST_INDEX, 4):
            self.seed(GROUP_BEFORE, index, table)
        if not last_seed_after_cell:
            self.seed(GROUP_LAST_SEED, LAST_INDEX, table)
        self.cell(GROUP_CELL, 0, self.raced)
        if last_seed_after_cell:
            self.seed(GROUP_LAST_SEED, LAST_INDEX, table)
        self.config(GROUP_LATER, LATER)
        for number, samples in enumerate(self.later, 1):
            self.cell(GROUP_LATER, number, samples)
        return self.beats

    # The model is not strict here, because the last seed beat races the raced cell's spectrum on purpose.
    def expected(self, last_seed_after_cell, table=None):
        model = fpe.StreamModel(lanes=LANES, strict=False)
        for group, tlast, tuser, data in self.stream(last_seed_after_cell, table):
            model.beat(tlast, tuser, data)
        return model.expected


def describe(beats):
    lines = []
    for start in range(0, len(beats), 4):
        header = beats[start][1]
        first = beats[start + 1][1]
        text = f"cell {header >> 56 & 0x3F}"
        if header >> 53 & 1:
            text += ", no seeds"
        elif first >> 61 & 1:
            text += f", first path {first >> 53 & 0xFF} (E {first >> 33 & 0xFFFFF:,})"
        else:
            text += ", no first path"
        lines.append(text)
    return lines


def write_beats(path, title, beats):
    with open(path, "w") as handle:
        handle.write(f"// {title}, written by tests/unit/seeds/seed_race_cases.py from the model\n")
        handle.write(fpe.format_expected(beats))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    race = Race()
    whole = race.expected(last_seed_after_cell=False)
    unseeded = race.expected(last_seed_after_cell=True)

    # Both outcomes of the raced cell agree on every later cell. The raced spectrum can take the
    # port after any of the last beat's four writes, so each tail of them left unwritten (zero, as
    # the memory starts) must change the raced cell's report and a later one, or the bench would
    # not see the race.
    if whole[4:] != unseeded[4:]:
        raise SystemExit("the later cells depend on the raced cell's outcome")
    if unseeded[0][1] >> 53 & 1 != 1 or whole[0][1] >> 53 & 1 != 0:
        raise SystemExit("the raced cell's two outcomes do not differ in the no-seeds flag")
    for missing in range(LAST_INDEX, fpe.POSITIONS):
        table = race.table[:missing] + [(0, 0)] * (fpe.POSITIONS - missing)
        stale = race.expected(last_seed_after_cell=False, table=table)
        if stale[:4] == whole[:4] or stale[4:] == whole[4:]:
            raise SystemExit(f"seeds {missing} to 255 left unwritten do not change the reports")

    with open(os.path.join(args.out, "race.in"), "w") as handle:
        handle.write("// beats by group, written by tests/unit/seeds/seed_race_cases.py\n")
        for group, tlast, tuser, data in race.stream(last_seed_after_cell=True):
            handle.write(f"{(group << 150) | (tlast << 149) | (tuser << 130) | data:038x}\n")
        handle.write("f" * 38 + "\n")
    write_beats(os.path.join(args.out, "whole.exp"), "report beats with the whole new table", whole)
    write_beats(os.path.join(args.out, "unseeded.exp"), "report beats with no seeds for cell 0", unseeded)

    print("whole table: " + "; ".join(describe(whole)))
    print("no seeds:    " + "; ".join(describe(unseeded)))


if __name__ == "__main__":
    main()
