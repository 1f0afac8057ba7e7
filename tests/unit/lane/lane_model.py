OP_MUL, OP_CONJX, OP_CONJB, OP_LOAD = range(4)
LOCAL_HOLD, LOCAL_COV, LOCAL_CHAIN, LOCAL_PHASOR = range(4)
UNITY = (16384, 0)


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rot(a, b):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    return (sat(rshr(real, 14), 16), sat(rshr(imag, 14), 16))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack(pair, width):
    mask = (1 << width) - 1
    return ((pair[1] & mask) << width) | (pair[0] & mask)


def unpack(word, width):
    return (signed(word, width), signed(word >> width, width))


def product(op, x, b):
    xr, xi = x
    br, bi = b
    if op == OP_MUL:
        return (xr * br - xi * bi, xr * bi + xi * br)
    if op == OP_CONJX:
        return (xr * br + xi * bi, xr * bi - xi * br)
    if op == OP_CONJB:
        return (xr * br + xi * bi, xi * br - xr * bi)
    return (br << 15, bi << 15)


def round_cov(entry):
    return tuple(sat(rshr(component, 8), 16) for component in entry)


class Cycle:
    """Inputs of one active cycle."""

    def __init__(self, lanes):
        self.valid = 0
        self.op = 0
        self.acc = 0
        self.clear = 0
        self.local = LOCAL_HOLD
        self.cov_offset = 0
        self.phasor_start = 0
        self.bcast = (0, 0)
        self.cov = [(0, 0)] * 8
        self.chain_in = (0, 0)
        self.seed_we = [0] * lanes
        self.seed = (0, 0)
        self.drain_lane = 0
        self.drain_acc = 0
        self.drain_check = 0


class Lane:
    def __init__(self):
        self.local = None
        self.acc = [None] * 4
        self.shadow = [None] * 4
        self.z_next = None
        self.w_next = None
        self.w = None
        self.phasors = []
        self.index = 0

    def next_phasor(self):
        while len(self.phasors) <= self.index:
            n = len(self.phasors)
            if self.w is None or self.phasors[n - 2] is None:
                self.phasors.append(None)
            else:
                self.phasors.append(rot(self.phasors[n - 2], self.w))
        value = self.phasors[self.index]
        self.index += 1
        return value


def run(cycles, lanes):
    """Return the expected drain_data of every cycle (None where unknown)."""
    state = [Lane() for _ in range(lanes)]
    pending = {}
    expected = [None] * len(cycles)
    for edge in range(1, len(cycles) + 1):
        # a drain request of cycle edge-1 takes the shadow of that cycle, visible in edge+1
        request = edge - 1
        if edge + 1 < len(cycles):
            entry = cycles[request]
            expected[edge + 1] = state[entry.drain_lane].shadow[entry.drain_acc]

        # accumulator update of the op issued seven cycles earlier
        issue = edge - 7
        if issue >= 0 and cycles[issue].valid:
            entry = cycles[issue]
            for lane, lane_state in enumerate(state):
                term = pending.pop((issue, lane))
                old = lane_state.acc[entry.acc]
                if entry.clear:
                    lane_state.shadow[entry.acc] = old
                    lane_state.acc[entry.acc] = term
                elif old is None or term is None:
                    lane_state.acc[entry.acc] = None
                else:
                    lane_state.acc[entry.acc] = tuple(sat(o + t, 40) for o, t in zip(old, term))

        # local action and product of the op issued three cycles earlier
        issue = edge - 3
        if issue >= 0:
            entry = cycles[issue]
            data = cycles[edge - 1]
            before = [lane_state.local for lane_state in state]
            for lane, lane_state in enumerate(state):
                if entry.phasor_start:
                    lane_state.w = lane_state.w_next
                    lane_state.phasors = [UNITY, lane_state.z_next]
                    lane_state.index = 0
                if entry.local == LOCAL_COV:
                    if lanes == 8 or lane >= 8:
                        bank = lane % 8
                    else:
                        bank = (lane + entry.cov_offset) % 8
                    lane_state.local = round_cov(data.cov[bank])
                elif entry.local == LOCAL_CHAIN:
                    lane_state.local = before[lane + 1] if lane + 1 < lanes else data.chain_in
                elif entry.local == LOCAL_PHASOR:
                    lane_state.local = lane_state.next_phasor()
                if entry.valid:
                    x = (0, 0) if entry.op == OP_LOAD else data.bcast
                    b = lane_state.local
                    pending[(issue, lane)] = None if b is None else product(entry.op, x, b)

        # seed registers, two edges after seed_we
        request = edge - 2
        if request >= 0:
            entry = cycles[request]
            for lane, lane_state in enumerate(state):
                if entry.seed_we[lane]:
                    lane_state.z_next = entry.seed
                    lane_state.w_next = rot(entry.seed, entry.seed)
    return expected


FIELDS = [
    ("valid", 1), ("op", 2), ("acc", 2), ("clear", 1), ("local", 2), ("cov_offset", 3),
    ("phasor_start", 1), ("bcast", 32), ("chain_in", 32), ("seed_we", 10), ("seed", 32),
    ("drain_lane", 4), ("drain_acc", 2), ("drain_check", 1), ("expected", 80), ("cov", 384), ("present", 1),
]
VECTOR_BITS = 592


def encode(entry, expected):
    values = {
        "valid": entry.valid, "op": entry.op, "acc": entry.acc, "clear": entry.clear,
        "local": entry.local, "cov_offset": entry.cov_offset, "phasor_start": entry.phasor_start,
        "bcast": pack(entry.bcast, 16), "chain_in": pack(entry.chain_in, 16),
        "seed_we": sum(bit << lane for lane, bit in enumerate(entry.seed_we)),
        "seed": pack(entry.seed, 16), "drain_lane": entry.drain_lane, "drain_acc": entry.drain_acc,
        "drain_check": 1 if expected is not None else 0,
        "expected": pack(expected, 40) if expected is not None else 0,
        "cov": sum(pack(bank, 24) << (48 * index) for index, bank in enumerate(entry.cov)),
        "present": 1,
    }
    word = 0
    position = 0
    for name, width in FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << position
        position += width
    return "%0*x" % (VECTOR_BITS // 4, word)


def write_case(path, cycles, lanes):
    expected = run(cycles, lanes)
    with open(path, "w") as stream:
        for entry, value in zip(cycles, expected):
            stream.write(encode(entry, value) + "\n")
    return sum(1 for value in expected if value is not None)
