#!/usr/bin/env python3
import argparse
import os
import random


def sat24(x):
    return max(-(1 << 23), min((1 << 23) - 1, x))


def signed16(word):
    return word - 0x10000 if word & 0x8000 else word


def bitlen(x):
    return x.bit_length()


class Cells:
    def __init__(self, rng):
        self.rng = rng
        self.commands = []
        self.expected = []

    def command(self, sum_, first_rep, last_rep, last, start, close, addr, data, info=None):
        cell, reps, n, window, iterations, comb, threshold = info or (0, 0, 0, 0, 0, 0, 0)
        self.commands.append(f"{sum_} {first_rep} {last_rep} {last} {start} {close} {addr:02x} {data:032x} "
                             f"{cell:02x} {reps:02x} {n:03x} {window:02x} {iterations:x} {comb:x} {threshold:05x}")

    def sample(self, scale):
        value = self.rng.randrange(-scale, scale)
        if self.rng.random() < 0.02:
            value = self.rng.choice([-32768, 32767])
        return value

    def cell(self, index, n, reps, cut=None, previous=None, extreme=False):
        """Sends one cell; cut gives the beat position at which it is closed as partial."""
        rng = self.rng
        config = (n, reps & 0x3F, rng.randrange(256), rng.randrange(1, 16), rng.randrange(16), rng.getrandbits(20))
        scale = rng.choice([8, 300, 4000, 32768])
        sign = rng.choice([-1, 1])
        sums = [(0, 0)] * n
        magnitude = 0
        beats = n // 4
        total = beats * reps
        position = 0
        for r in range(reps):
            for b in range(beats):
                if cut is not None and position == cut:
                    return (index, r, config)
                words = []
                data = 0
                for s in range(4):
                    i = self.sample(scale)
                    q = self.sample(scale)
                    if extreme:
                        i = 32767 if sign > 0 else -32768
                        q = -i - 1
                    data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * s)
                    k = 4 * b + s
                    if r == 0:
                        value = (i, q)
                    else:
                        old = sums[k]
                        value = (sat24(old[0] + i), sat24(old[1] + q))
                    sums[k] = value
                    if r == reps - 1:
                        magnitude = max(magnitude, abs(value[0]), abs(value[1]))
                last = int(position == total - 1)
                start = int(position == 0)
                close = int(start and previous is not None)
                info = None
                if last:
                    info = (index, reps & 0x3F, n) + config[2:]
                if close:
                    pindex, preps, pconfig = previous
                    info = (pindex, preps) + pconfig[:1] + pconfig[2:]
                self.command(1, int(r == 0), int(r == reps - 1), last, start, close, b, data, info)
                position += 1
        e_in = max(0, bitlen(magnitude) - 13)
        self.expected.append(self.header(0, index, reps & 0x3F, config, e_in))
        for w in range(n // 2):
            pair = 0
            for s in range(2):
                i, q = sums[2 * w + s]
                pair |= (((q & 0xFFFFFF) << 24) | (i & 0xFFFFFF)) << (48 * s)
            self.expected.append(f"S {w:03x} {pair:024x}")
        return None

    def header(self, partial, index, reps, config, e_in):
        n, _, window, iterations, comb, threshold = config
        return (f"C {partial} {index:02x} {reps:02x} {e_in:x} {n:03x} {window:02x} "
                f"{iterations:x} {comb:x} {threshold:05x}")


def make_case(rng, count):
    cells = Cells(rng)
    # Sums of more than 256 full-scale repetitions reach the 24-bit limit.
    cells.cell(7, 32, 260, extreme=True)
    for c in range(count):
        n = rng.choice([32, 36, 64, 128])
        reps = rng.choice([1, 2, 3, 8, 32]) if n <= 64 else rng.choice([1, 2, 4])
        cut = None
        if rng.random() < 0.3:
            cut = rng.randrange(1, (n // 4) * reps)
        partial = cells.cell(rng.randrange(64), n, reps, cut)
        if partial is not None:
            index, done_reps, config = partial
            cells.expected.append(cells.header(1, index, done_reps, config, 0))
            if rng.random() < 0.5:
                info = (index, done_reps, config[0]) + config[2:]
                cells.command(0, 0, 0, 0, 0, 1, 0, 0, info)
            else:
                # the closing beat starts the next cell
                n2 = rng.choice([32, 64])
                reps2 = rng.choice([1, 2])
                cells.cell(rng.randrange(64), n2, reps2, previous=partial)
    return cells


def write_case(folder, name, cells):
    with open(os.path.join(folder, name + ".in"), "w") as handle:
        handle.write("\n".join(cells.commands) + "\n")
    with open(os.path.join(folder, name + ".exp"), "w") as handle:
        handle.write("\n".join(cells.expected) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "cases", "accumulator"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_case(args.out, "cells", make_case(random.Random(5), 14))


if __name__ == "__main__":
    main()
