import argparse
import os
import random

from lane_model import (Cycle, LOCAL_CHAIN, LOCAL_COV, LOCAL_HOLD, LOCAL_PHASOR, OP_CONJB,
                        OP_CONJX, OP_LOAD, OP_MUL, write_case)

EXTREMES_16 = [-32768, -32767, -1, 0, 1, 32767]
EXTREMES_24 = [-(1 << 23), -(1 << 23) + 1, -129, -128, -127, 127, 128, 129, (1 << 23) - 129,
               (1 << 23) - 128, (1 << 23) - 1]


class Stream:
    """Builds a contract-conforming input stream."""

    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.rng = rng
        self.cycles = []
        self.last_phasor = -100
        self.last_start = -1000
        self.seed_loaded = [False] * lanes

    def value16(self):
        if self.rng.random() < 0.25:
            return self.rng.choice(EXTREMES_16)
        return self.rng.randint(-32768, 32767)

    def value24(self):
        if self.rng.random() < 0.25:
            return self.rng.choice(EXTREMES_24)
        return self.rng.randint(-(1 << 23), (1 << 23) - 1)

    def new_cycle(self):
        entry = Cycle(self.lanes)
        entry.bcast = (self.value16(), self.value16())
        entry.chain_in = (self.value16(), self.value16())
        entry.cov = [(self.value24(), self.value24()) for _ in range(8)]
        entry.drain_lane = self.rng.randrange(self.lanes)
        entry.drain_acc = self.rng.randrange(4)
        if self.lanes != 8:
            entry.cov_offset = self.rng.randrange(8)
        self.cycles.append(entry)
        return entry

    def op(self, valid=1, op=None, acc=None, clear=0, local=LOCAL_HOLD, start=0, bcast=None):
        entry = self.new_cycle()
        entry.valid = valid
        entry.op = self.rng.randrange(4) if op is None else op
        entry.acc = self.rng.randrange(4) if acc is None else acc
        entry.clear = clear
        entry.local = local
        entry.phasor_start = start
        if bcast is not None:
            entry.bcast = bcast
        cycle = len(self.cycles) - 1
        if local == LOCAL_PHASOR:
            assert cycle - self.last_phasor >= 4
            self.last_phasor = cycle
        if start:
            assert cycle - self.last_start >= 132
            self.last_start = cycle
        return entry

    def idle(self, count=1):
        for _ in range(count):
            self.op(valid=0)

    def load_locals(self):
        self.op(valid=0, local=LOCAL_COV)

    def flush(self, drain=True):
        """Move every accumulator into its shadow and drain all shadows."""
        for acc in range(4):
            self.op(clear=1, acc=acc, op=OP_LOAD)
        self.idle(7)
        if drain:
            for lane in range(self.lanes):
                for acc in range(4):
                    entry = self.op(valid=0)
                    entry.drain_lane = lane
                    entry.drain_acc = acc
            self.idle(2)

    def seed(self, lanes, values):
        entry = self.op(valid=0)
        entry.seed_we = [1 if lane in lanes else 0 for lane in range(self.lanes)]
        entry.seed = values
        return entry


def random_ops(stream, count, phasor=True):
    """Random ops of every kind with phasor batches interleaved at random."""
    rng = stream.rng
    next_seed = 40
    start_at = None
    for lane in range(stream.lanes):
        stream.seed([lane], (stream.value16(), stream.value16()))
    for _ in range(count):
        cycle = len(stream.cycles)
        if phasor and cycle == next_seed:
            chosen = [lane for lane in range(stream.lanes) if rng.random() < 0.5]
            stream.seed(chosen, (stream.value16(), stream.value16()))
            start_at = max(cycle + 24 + rng.randrange(30), stream.last_start + 132)
            next_seed = start_at + 1 + rng.randrange(60)
            continue
        start = int(phasor and cycle == start_at)
        choices = [LOCAL_HOLD, LOCAL_HOLD, LOCAL_COV, LOCAL_CHAIN]
        if phasor and cycle - stream.last_phasor >= 4 and stream.last_start >= 0:
            choices.append(LOCAL_PHASOR)
        local = rng.choice(choices)
        if start and rng.random() < 0.5:
            local = LOCAL_PHASOR if cycle - stream.last_phasor >= 4 else local
        stream.op(valid=int(rng.random() < 0.8), clear=int(rng.random() < 0.08), local=local,
                  start=start)
        if rng.random() < 0.01:
            stream.flush()


def case_ops(lanes, rng, count):
    stream = Stream(lanes, rng)
    stream.idle(2)
    stream.load_locals()
    stream.flush(drain=False)
    random_ops(stream, count)
    stream.flush()
    return stream.cycles


def case_saturation(rng):
    stream = Stream(8, rng)
    stream.idle(2)
    full = [(-(1 << 23), -(1 << 23))] * 8
    stream.op(valid=0, local=LOCAL_COV).cov = full
    stream.flush(drain=False)
    most_negative = (-32768, -32768)
    # 300 products of 2^31 reach the 40-bit rail, LOAD needs 512 of -2^30
    for index in range(600):
        stream.op(op=OP_CONJX, acc=0, bcast=most_negative)
        stream.op(op=OP_MUL, acc=1, bcast=most_negative)
        stream.op(op=OP_CONJX, acc=2, bcast=(32767, 32767))
        stream.op(op=OP_LOAD, acc=3)
    stream.flush()
    stream.flush()
    # rails hit and left again
    for index in range(400):
        stream.op(op=rng.randrange(4), acc=rng.randrange(4), bcast=rng.choice([most_negative, (32767, -32768), (32767, 32767)]))
        if index % 50 == 49:
            stream.flush()
    # rounding of covariance entries, each observed through x = 1
    edges = [(value, -value - 1) for value in EXTREMES_24]
    for pair in edges:
        entry = stream.op(op=OP_MUL, clear=1, acc=0, local=LOCAL_COV, bcast=(1, 0))
        entry.cov = [pair] * 8
        stream.flush()
    return stream.cycles


def case_phasor(lanes, rng):
    stream = Stream(lanes, rng)
    stream.idle(2)
    stream.load_locals()
    stream.flush(drain=False)
    seeds = [(16384, 0), (32767, 32767), (-32768, -32768), (-32768, 0), (0, 32767),
             (32767, -32768), (11585, 11585), (16383, 1)]
    # first seeds well ahead of the first start
    for lane in range(lanes):
        stream.seed([lane], seeds[lane % len(seeds)])
    stream.idle(30)
    for batch in range(14):
        gap = 132 if batch % 3 == 0 else 144
        start = len(stream.cycles)
        # the latest legal seed, or the earliest (one cycle after the start)
        seed_at = start + gap - 24 if batch % 4 != 3 else start + 1
        seed_lane = rng.randrange(lanes)
        spacing = 4 if batch % 2 == 0 else None
        next_phasor = max(start, stream.last_phasor + 4)
        element = 0
        for cycle in range(start, start + gap):
            if cycle == seed_at:
                value = seeds[batch % len(seeds)] if batch % 2 == 0 else (stream.value16(), stream.value16())
                stream.seed([seed_lane], value)
                continue
            if cycle >= next_phasor:
                stream.op(op=OP_MUL, acc=element % 4, clear=int(element < 4), local=LOCAL_PHASOR,
                          start=int(cycle == start))
                element += 1
                next_phasor = cycle + (spacing or rng.randint(4, 9))
            else:
                stream.op(valid=int(rng.random() < 0.3), start=int(cycle == start))
    stream.flush()
    return stream.cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "..", "cases", "lane"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = {
        "ops_8": (8, lambda rng: case_ops(8, rng, 5000)),
        "ops_6": (6, lambda rng: case_ops(6, rng, 4000)),
        "saturation_8": (8, case_saturation),
        "phasor_8": (8, lambda rng: case_phasor(8, rng)),
        "phasor_6": (6, lambda rng: case_phasor(6, rng)),
    }
    for name, (lanes, build) in cases.items():
        rng = random.Random(args.seed * 1000 + sum(map(ord, name)))
        cycles = build(rng)
        checks = write_case(os.path.join(args.out, name + ".hex"), cycles, lanes)
        print("%s: %d cycles, %d checked drains" % (name, len(cycles), checks))


if __name__ == "__main__":
    main()
