#!/usr/bin/env python3
import argparse
import os
import random

KIND_ESTIMATE = 0
KIND_CONFIG = 1
KIND_SEED = 2
KIND_RESERVED = 3


def tuser(kind, index=0, cell=0, first=0):
    return (first << 18) | (kind << 16) | (cell << 10) | index


def config_word(n, reps, window, iterations, comb, threshold):
    return n | (reps << 11) | (window << 17) | (iterations << 25) | (comb << 29) | (threshold << 33)


class Reference:
    """Framing, configuration and seed rules of the decoder, beat by beat."""

    def __init__(self):
        self.commands = []
        self.seed_writes = []
        self.config = None
        self.seeded = 0
        self.seed_next = 0
        self.cell = None
        self.dropped = 0

    def info(self, cell, reps):
        c = cell["config"]
        return (cell["index"], reps, c["n"], c["window"], c["iterations"], c["comb"], c["threshold"])

    def command(self, sum_, first_rep, last_rep, last, start, close, addr, data, info=None):
        line = f"{sum_} {first_rep} {last_rep} {last} {start} {close} {addr:02x} {data if sum_ else 0:032x}"
        if info is not None:
            cell, reps, n, window, iterations, comb, threshold = info
            line += f" {cell:02x} {reps:02x} {n:03x} {window:02x} {iterations:x} {comb:x} {threshold:05x}"
        self.commands.append(line)

    def beat(self, tlast, user, data):
        kind = (user >> 16) & 3
        if kind == KIND_ESTIMATE:
            self.estimate(tlast, user, data)
        elif kind == KIND_CONFIG:
            n = data & 0x7FF
            reps = (data >> 11) & 0x3F
            iterations = (data >> 25) & 0xF
            legal = 32 <= n <= 1024 and n % 4 == 0 and 1 <= reps <= 32 and iterations >= 1
            if legal and tlast:
                self.config = {"n": n, "reps": reps, "window": (data >> 17) & 0xFF,
                               "iterations": iterations, "comb": (data >> 29) & 0xF,
                               "threshold": (data >> 33) & 0xFFFFF}
            else:
                self.dropped += 1
        elif kind == KIND_SEED:
            index = user & 0x3FF
            if index == 0 and not tlast:
                self.seeded = 0
                self.seed_next = 0
            if index != self.seed_next or bool(tlast) != (index == 252):
                self.seed_next = 0
                self.dropped += 1
                return
            for s in range(4):
                self.seed_writes.append(f"W {index + s:02x} {(data >> (32 * s)) & 0xFFFFFFFF:08x}")
            if tlast:
                self.seeded = 1
                self.seed_next = 0
            else:
                self.seed_next = index + 4
        else:
            self.dropped += 1

    def estimate(self, tlast, user, data):
        index = user & 0x3FF
        cell_index = (user >> 10) & 0x3F
        first = (user >> 18) & 1
        starts = index == 0 and first == 1
        if self.config is None:
            self.dropped += 1
            return
        cell = self.cell
        close = 0
        close_info = None
        if cell is not None:
            beats = cell["config"]["n"] // 4
            expected = (cell_index == cell["index"] and index == 4 * cell["position"]
                        and first == 0 and bool(tlast) == (cell["position"] == beats - 1))
            if expected:
                self.accumulate(cell, data)
                return
            close = 1
            close_info = self.info(cell, cell["reps"])
            self.cell = None
            if not starts:
                self.dropped += 1
                self.command(0, 0, 0, 0, 0, 1, 0, 0, close_info)
                return
        elif not starts:
            self.dropped += 1
            return
        self.cell = {"index": cell_index, "config": dict(self.config), "position": 0, "reps": 0}
        last_rep = int(self.config["reps"] == 1)
        self.command(1, 1, last_rep, 0, 1, close, 0, data, close_info)
        self.cell["position"] = 1

    def accumulate(self, cell, data):
        c = cell["config"]
        position = cell["position"]
        first_rep = int(cell["reps"] == 0)
        last_rep = int(cell["reps"] == c["reps"] - 1)
        cell["position"] += 1
        last = 0
        if cell["position"] == c["n"] // 4:
            cell["position"] = 0
            cell["reps"] += 1
            if cell["reps"] == c["reps"]:
                last = 1
        info = self.info(cell, c["reps"]) if last else None
        self.command(1, first_rep, last_rep, last, 0, 0, position, data, info)
        if last:
            self.cell = None


def random_data(rng):
    return rng.getrandbits(128)


def make_stream(rng, cells, errors):
    """A list of (gap, tlast, tuser, tdata) beats."""
    beats = []

    def put(tlast, user, data, gap=None):
        if gap is None:
            gap = rng.choice([0, 0, 0, 1, 2, 5]) if rng.random() < 0.5 else 0
        beats.append((gap, tlast, user, data))

    # estimates before any configuration are dropped
    put(0, tuser(KIND_ESTIMATE, 0, 3, 1), random_data(rng))
    put(1, tuser(KIND_CONFIG), config_word(20, 2, 0, 1, 0, 0))
    put(0, tuser(KIND_CONFIG), config_word(32, 2, 0, 1, 0, 0))
    n, reps = 32, 2
    put(1, tuser(KIND_CONFIG), config_word(n, reps, 17, 8, 5, 12345))
    seeded = False
    for c in range(cells):
        choice = rng.random()
        if choice < 0.2:
            n = rng.choice([32, 36, 48, 64])
            reps = rng.choice([1, 2, 3, 4])
            put(1, tuser(KIND_CONFIG), config_word(n, reps, rng.randrange(256), rng.randrange(1, 16),
                                                    rng.randrange(16), rng.getrandbits(20)))
        if choice > 0.8 or not seeded:
            # seed packet, sometimes broken or restarted
            stop = 64
            if errors and rng.random() < 0.3:
                stop = rng.randrange(1, 64)
            for b in range(stop):
                put(int(b == 63), tuser(KIND_SEED, 4 * b), random_data(rng))
            if stop < 64:
                put(0, tuser(KIND_SEED, 4 * stop + 4), random_data(rng))
            else:
                seeded = True
        if errors and rng.random() < 0.15:
            put(rng.randrange(2), tuser(KIND_RESERVED, rng.randrange(1024)), random_data(rng))
        if errors and rng.random() < 0.1:
            put(0, tuser(KIND_CONFIG), config_word(n, 33, 0, 1, 0, 0))
        cell = rng.randrange(64)
        beats_per_rep = n // 4
        broken = errors and rng.random() < 0.4
        cut = rng.randrange(reps * beats_per_rep) if broken else -1
        for r in range(reps):
            for b in range(beats_per_rep):
                position = r * beats_per_rep + b
                first = int(r == 0 and b == 0)
                user = tuser(KIND_ESTIMATE, 4 * b, cell, first)
                last = int(b == beats_per_rep - 1)
                if position == cut:
                    kind = rng.randrange(5)
                    if kind == 0:
                        user = tuser(KIND_ESTIMATE, 4 * b, (cell + 1) % 64, first)
                    elif kind == 1:
                        user = tuser(KIND_ESTIMATE, 4 * ((b + 1) % beats_per_rep), cell, first)
                    elif kind == 2:
                        last = 1 - last
                    elif kind == 3:
                        user = tuser(KIND_ESTIMATE, 0, rng.randrange(64), 1)
                    else:
                        user = tuser(KIND_ESTIMATE, 4 * b, cell, 1)
                put(last, user, random_data(rng))
                if rng.random() < 0.03:
                    put(1, tuser(KIND_CONFIG), config_word(32, 1, 1, 1, 1, 1))
                    n, reps = 32, 1
                if position == cut and rng.random() < 0.5:
                    # stray beats of the broken occasion
                    for _ in range(rng.randrange(1, 4)):
                        put(0, tuser(KIND_ESTIMATE, 4, cell, 0), random_data(rng))
            if position >= cut >= 0 and rng.random() < 0.5:
                break
    return beats


def write_case(folder, name, beats, repeat=1):
    ref = Reference()
    for gap, tlast, user, data in beats:
        for _ in range(repeat):
            ref.beat(tlast, user, data)
    if not any(line.split()[5] == "1" or line.split()[3] == "1" for line in ref.commands):
        # no header was written, so the count saturates once
        ref.dropped = min(ref.dropped, 0xFFFF)
    with open(os.path.join(folder, name + ".in"), "w") as handle:
        for gap, tlast, user, data in beats:
            handle.write(f"{repeat:x} {gap:x} {tlast:x} {user:05x} {data:032x}\n")
    with open(os.path.join(folder, name + ".exp"), "w") as handle:
        for line in ref.commands:
            handle.write(line + "\n")
        for line in ref.seed_writes:
            handle.write(line + "\n")
        handle.write(f"L {ref.seeded}\n")
        handle.write(f"D {ref.dropped:x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "cases", "decoder"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write_case(args.out, "clean", make_stream(random.Random(1), 6, False))
    write_case(args.out, "errors", make_stream(random.Random(2), 24, True))
    # a long run of reserved beats saturates the dropped count
    write_case(args.out, "saturate", [(0, 0, tuser(KIND_RESERVED), 0)], repeat=65540)


if __name__ == "__main__":
    main()
