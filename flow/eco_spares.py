#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402
from check_floorplan import read_lef_cells  # noqa: E402

SET_KINDS = ("TIELOx1", "TIEHIx1", "AO32x1", "OA222x2", "OA332x1", "AO332x1", "INVx1", "NAND2x1", "NOR2x1", "BUFx2")
TIE_LOW, TIE_HIGH = SET_KINDS[:2]
LOW, HIGH = ("tielo",), ("tiehi",)
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
ROUNDS = 20
# An exhaustive check of the whole mapped cone takes 2^n values of its n routed inputs.
MAX_CONE_INPUTS = 24

# FORMS
# Each cone kind is built from the kinds of a set. A gate reads "KIND PIN=SOURCE ...", where a
# source is an input of the cone cell, 0 (the pin stays on the set's tie net), 1 (the set's
# TIEHIx1) or a net named by an earlier gate's "Y=name". The last gate drives the cone cell's
# output. Every input pin of a gate is listed, and the alternatives of a kind go best first.
FORMS = {
    "INV": ["INVx1 A=A",
            "NAND2x1 A=A B=1",
            "NOR2x1 A=A B=0"],
    "BUF": ["BUFx2 A=A",
            "AO32x1 A1=A A2=1 A3=1 B1=0 B2=0"],
    "NAND2": ["NAND2x1 A=A B=B"],
    "NOR2": ["NOR2x1 A=A B=B"],
    "AND2": ["AO32x1 A1=A A2=B A3=1 B1=0 B2=0",
             "AO332x1 A1=A A2=B A3=1 B1=0 B2=0 B3=0 C1=0 C2=0",
             "OA222x2 A1=A A2=0 B1=B B2=0 C1=1 C2=0",
             "OA332x1 A1=A A2=0 A3=0 B1=B B2=0 B3=0 C1=1 C2=0"],
    "AND3": ["AO32x1 A1=A A2=B A3=C B1=0 B2=0",
             "AO332x1 A1=A A2=B A3=C B1=0 B2=0 B3=0 C1=0 C2=0"],
    "OR2": ["AO32x1 A1=A A2=1 A3=1 B1=B B2=1",
            "AO332x1 A1=A A2=1 A3=1 B1=B B2=1 B3=1 C1=0 C2=0",
            "OA222x2 A1=A A2=B B1=1 B2=0 C1=1 C2=0",
            "OA332x1 A1=A A2=B A3=0 B1=1 B2=0 B3=0 C1=1 C2=0"],
    "OR3": ["OA332x1 A1=A A2=B A3=C B1=1 B2=0 B3=0 C1=1 C2=0",
            "AO332x1 A1=A A2=1 A3=1 B1=B B2=1 B3=1 C1=C C2=1"],
    "XOR2": ["NAND2x1 A=A B=B Y=n; OA222x2 A1=A A2=B B1=n B2=0 C1=1 C2=1",
             "NAND2x1 A=A B=B Y=n; AO32x1 A1=A A2=n A3=1 B1=B B2=n",
             "NAND2x1 A=A B=B Y=n; OA332x1 A1=A A2=B A3=0 B1=n B2=0 B3=0 C1=1 C2=0",
             "NAND2x1 A=A B=B Y=n; AO332x1 A1=A A2=n A3=1 B1=B B2=n B3=1 C1=0 C2=0"],
    "XNOR2": ["NOR2x1 A=A B=B Y=n; AO32x1 A1=A A2=B A3=1 B1=n B2=1",
              "NOR2x1 A=A B=B Y=n; AO332x1 A1=A A2=B A3=1 B1=n B2=1 B3=1 C1=0 C2=0"],
    "MAJ": ["OA222x2 A1=A A2=B B1=A B2=C C1=B C2=C",
            "AO332x1 A1=A A2=B A3=1 B1=A B2=C B3=1 C1=B C2=C",
            "OA332x1 A1=A A2=B A3=0 B1=A B2=C B3=0 C1=B C2=C"],
    "AO21": ["AO32x1 A1=A1 A2=A2 A3=1 B1=B B2=1",
             "AO332x1 A1=A1 A2=A2 A3=1 B1=0 B2=0 B3=0 C1=B C2=1"],
    "AO22": ["AO32x1 A1=A1 A2=A2 A3=1 B1=B1 B2=B2",
             "AO332x1 A1=A1 A2=A2 A3=1 B1=0 B2=0 B3=0 C1=B1 C2=B2"],
    "AO32": ["AO32x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2",
             "AO332x1 A1=A1 A2=A2 A3=A3 B1=0 B2=0 B3=0 C1=B1 C2=B2"],
    "AO33": ["AO332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=0 C2=0"],
    "AO331": ["AO332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C C2=1"],
    "AO332": ["AO332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2"],
    "OA21": ["OA222x2 A1=A1 A2=A2 B1=B B2=0 C1=1 C2=0",
             "OA332x1 A1=A1 A2=A2 A3=0 B1=B B2=0 B3=0 C1=1 C2=0"],
    "OA22": ["OA222x2 A1=A1 A2=A2 B1=B1 B2=B2 C1=1 C2=0",
             "OA332x1 A1=A1 A2=A2 A3=0 B1=B1 B2=B2 B3=0 C1=1 C2=0"],
    "OA222": ["OA222x2 A1=A1 A2=A2 B1=B1 B2=B2 C1=C1 C2=C2",
              "OA332x1 A1=A1 A2=A2 A3=0 B1=B1 B2=B2 B3=0 C1=C1 C2=C2"],
    "OA33": ["OA332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=1 C2=0"],
    "OA331": ["OA332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=0"],
    "OA332": ["OA332x1 A1=A1 A2=A2 A3=A3 B1=B1 B2=B2 B3=B3 C1=C1 C2=C2"],
}


def fail(text):
    sys.exit("eco_spares: " + text)


def family(master):
    found = re.fullmatch(r"(\w+?)x(?:p?\d+)(?:p\d+)?(?:f|DC)?_ASAP7_75t_(?:SL|L|R)", master)
    return found.group(1) if found else None


def parse_form(text):
    gates = []
    for part in text.split(";"):
        words = part.split()
        if not words or any(word.count("=") != 1 for word in words[1:]):
            fail(f"form not understood: {text}")
        pins = dict(word.split("=") for word in words[1:])
        name = pins.pop("Y", None)
        if name is not None and not re.fullmatch(r"[a-z]\w*", name):
            fail(f"form {text}: an inner net is named in lower case, not {name}")
        gates.append((words[0], pins, name))
    if gates[-1][2] is not None or any(name is None for _, _, name in gates[:-1]):
        fail(f"form {text}: only the last gate may drive the cone cell's output")
    return gates


# LIBRARY
class Library:
    def __init__(self, liberty, lefs):
        self.functions = eco_cone.read_functions(liberty)
        self.sizes, self.pins = read_lef_cells(lefs)
        self.compiled = {}
        if not self.functions:
            fail(f"no Liberty cells in {liberty}")
        if not self.sizes:
            fail(f"no LEF macros in {lefs}")

    def output(self, master):
        outputs = self.functions.get(master)
        if not outputs or len(outputs) != 1 or None in outputs.values():
            fail(f"{master} has no single Liberty output with a function")
        return next(iter(outputs))

    def inputs(self, master):
        if master not in self.pins:
            fail(f"{master} is not in the LEF")
        return sorted(pin for pin, direction in self.pins[master].items() if direction == "INPUT")

    def evaluate(self, master, values, full):
        if master not in self.compiled:
            self.compiled[master] = eco_cone.compile_function(self.functions[master][self.output(master)])
        names, function = self.compiled[master]
        return function(*[values[name] for name in names]) & full

    def centre(self, master, place, units):
        if master not in self.sizes:
            fail(f"{master} has no size in the LEF")
        width, height = self.sizes[master]
        return place[0] / units + width / 2, place[1] / units + height / 2


# TRUTH TABLES
# Every combination of count inputs, in blocks as wide as the cone finder's values.
def truth_tables(count):
    low = min(count, eco_cone.WIDTH.bit_length() - 1)
    size = 1 << low
    full = (1 << size) - 1
    base = [sum(1 << row for row in range(size) if row >> bit & 1) for bit in range(low)]
    for block in range(1 << (count - low)):
        yield full, base + [full if block >> (bit - low) & 1 else 0 for bit in range(low, count)]


def first_difference(names, values, got, expected):
    row = ((got ^ expected) & -(got ^ expected)).bit_length() - 1
    return " ".join(f"{name}={value >> row & 1}" for name, value in zip(names, values))


def prove_form(library, master, text, vts):
    inputs = library.inputs(master)
    gates = parse_form(text)
    for vt in vts:
        for full, values in truth_tables(len(inputs)):
            signals = dict(zip(inputs, values), **{"0": 0, "1": full})
            for kind, pins, name in gates:
                spare = f"{kind}_ASAP7_75t_{vt}"
                if kind not in SET_KINDS[2:] or sorted(pins) != library.inputs(spare):
                    fail(f"form {text}: {kind} is not a spare kind with inputs {sorted(pins)}")
                unknown = [source for source in pins.values() if source not in signals]
                if unknown:
                    fail(f"form {text}: {unknown} is neither an input of {master} nor an earlier net")
                signals[name] = library.evaluate(spare, {pin: signals[source] for pin, source in pins.items()}, full)
            got = signals[None]
            expected = library.evaluate(master, signals, full)
            if got != expected:
                fail(f"form {text} on {vt} spares is not {master}: it differs at"
                     f" {first_difference(inputs, values, got, expected)}")


# INPUTS
def read_cone(path):
    endpoints, cells = [], {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "endpoint" and len(words) == 5 and words[3] in ("old", "new"):
                endpoints.append((words[1], words[2], (words[3], words[4])))
            elif words[0] == "cell" and len(words) == 3 and words[1] not in cells:
                cells[words[1]] = (words[2], {})
            elif words[0] == "pin" and len(words) == 5 and words[1] in cells and words[3] in ("old", "new"):
                cells[words[1]][1][words[2]] = (words[3], words[4])
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not endpoints:
        fail(f"{path}: no endpoint")
    return endpoints, cells


def read_listing(path):
    cells, nets = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) == 8:
                cells[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "net" and len(words) == 4:
                nets[words[1]] = int(words[3])
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not cells:
        fail(f"{path}: no spare cells")
    return cells, nets


def def_units(path):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")


# MAPPING
class Gate:
    def __init__(self, cell, index, kind, pins, output):
        self.cell = cell
        self.label = f"{cell}/{index}"
        self.kind = kind
        self.pins = pins
        self.output = output


class Mapper:
    def __init__(self, library, cone_cells, endpoints, spares, taps, centres, prefix, vt):
        self.library = library
        self.vt = vt
        self.cone_cells = cone_cells
        self.spares = spares
        self.taps = taps
        self.centres = centres
        self.prefix = prefix
        self.registers = collections.defaultdict(list)
        for cell, _, (kind, net) in endpoints:
            if kind == "new":
                self.registers[net].append(cell)
        self.free = collections.defaultdict(list)
        for name, spare in sorted(spares.items()):
            self.free[spare["kind"]].append(name)
        self.forms = {}
        self.gates = {}
        self.place = {}
        self.tap_cache = {}
        self.edges = None

    def build(self, cell, index):
        master, connections = self.cone_cells[cell]
        text = FORMS[family(master)][index]
        output = connections[self.library.output(master)][1]
        local, gates = {}, []
        for number, (kind, pins, name) in enumerate(parse_form(text)):
            tokens = {}
            for pin, source in pins.items():
                if source == "0":
                    tokens[pin] = LOW
                elif source == "1":
                    tokens[pin] = HIGH
                elif source in local:
                    tokens[pin] = ("new", local[source])
                else:
                    tokens[pin] = connections[source]
            if name is None:
                net = output
            else:
                net = f"{self.prefix}net_{cell[len(self.prefix):]}_{name}"
                local[name] = net
            pin = self.library.output(f"{kind}_ASAP7_75t_{self.vt}")
            gates.append(Gate(cell, number, kind, tokens, (pin, net)))
        return gates

    def all_gates(self):
        return [gate for cell in self.gates for gate in self.gates[cell]]

    # Each wire a gate needs, once: to the nearest pin of an old net, to the gate that drives a
    # new net, to an endpoint's register, and to its own set's TIEHIx1.
    def connections(self):
        if self.edges is None:
            driver = {gate.output[1]: gate for gate in self.all_gates()}
            edges = []
            for gate in self.all_gates():
                targets = set()
                for token in gate.pins.values():
                    if token[0] == "old":
                        targets.add(("tap", token[1]))
                    elif token[0] == "new" and token[1] in driver:
                        targets.add(("gate", driver[token[1]].label))
                    elif token == HIGH:
                        targets.add(("tiehi", None))
                for register in self.registers.get(gate.output[1], []):
                    targets.add(("register", register))
                edges.extend((gate, target) for target in sorted(targets))
            self.edges = edges
        return self.edges

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.centres[first], self.centres[second]
        return abs(x1 - x2) + abs(y1 - y2)

    def nearest_tap(self, spare, net):
        key = (spare, net)
        if key not in self.tap_cache:
            self.tap_cache[key] = min((self.distance(spare, cell), cell, pin) for cell, pin in self.taps[net])
        return self.tap_cache[key]

    def length(self, gate, target):
        spare = self.place.get(gate.label)
        if spare is None:
            return 0.0
        kind, name = target
        if kind == "tap":
            return self.nearest_tap(spare, name)[0]
        if kind == "register":
            return self.distance(spare, name)
        if kind == "tiehi":
            return self.distance(spare, self.spares[spare]["tiehi"])
        other = self.place.get(name)
        return 0.0 if other is None else self.distance(spare, other)

    def total(self):
        return sum(self.length(gate, target) for gate, target in self.connections())

    def fits(self, gate, spare):
        if spare in self.place.values():
            return False
        return HIGH not in gate.pins.values() or self.spares[spare]["tiehi"] is not None

    def place_greedy(self, gates):
        for gate in reversed(gates):
            best = None
            for spare in self.free[gate.kind]:
                if not self.fits(gate, spare):
                    continue
                self.place[gate.label] = spare
                cost = self.total()
                if best is None or cost < best[0] - 1e-9:
                    best = (cost, spare)
            if best is None:
                self.place.pop(gate.label, None)
                return False
            self.place[gate.label] = best[1]
        return True

    def set_form(self, cell, index):
        for gate in self.gates.pop(cell, []):
            self.place.pop(gate.label, None)
        self.gates[cell] = self.build(cell, index)
        self.forms[cell] = index
        self.edges = None
        return self.place_greedy(self.gates[cell])

    def best_form(self, cell):
        saved = (self.forms.get(cell), self.gates.get(cell), dict(self.place))
        before = self.total() if saved[0] is not None else None
        best = None
        for index in range(len(FORMS[family(self.cone_cells[cell][0])])):
            if self.set_form(cell, index):
                cost = self.total()
                if best is None or cost < best[0] - 1e-9:
                    best = (cost, index, self.gates[cell], dict(self.place))
        self.edges = None
        if before is not None and (best is None or best[0] >= before - 1e-9):
            self.forms[cell], self.gates[cell], self.place = saved
            return False
        if best is None:
            fail(f"no free spares for any form of {cell}")
        _, self.forms[cell], self.gates[cell], self.place = best
        return before is not None

    def improve_places(self):
        improved = False
        for gate in self.all_gates():
            current = self.total()
            best = (current, None)
            home = self.place[gate.label]
            for spare in self.free[gate.kind]:
                if spare == home:
                    continue
                owner = next((other for other in self.all_gates() if self.place[other.label] == spare), None)
                if owner is None and self.fits(gate, spare):
                    self.place[gate.label] = spare
                elif owner is not None and self.swappable(gate, owner):
                    self.place[gate.label], self.place[owner.label] = spare, home
                else:
                    continue
                cost = self.total()
                if cost < best[0] - 1e-9:
                    best = (cost, spare, owner)
                self.place[gate.label] = home
                if owner is not None:
                    self.place[owner.label] = spare
            if best[1] is not None:
                _, spare, owner = best
                if owner is not None:
                    self.place[owner.label] = home
                self.place[gate.label] = spare
                improved = True
        return improved

    def swappable(self, gate, owner):
        def ties_ok(moved, spare):
            return HIGH not in moved.pins.values() or self.spares[spare]["tiehi"] is not None
        return ties_ok(gate, self.place[owner.label]) and ties_ok(owner, self.place[gate.label])

    def run(self, order):
        for cell in order:
            self.best_form(cell)
        greedy = self.total()
        for rounds in range(1, ROUNDS + 1):
            improved = self.improve_places()
            for cell in order:
                improved = self.best_form(cell) or improved
            if not improved:
                break
        return greedy, rounds


# MAPPING CHECK
# The written mapping is read back and evaluated against the cone on every combination of the
# routed nets that the cone reads, so a wrong pin or net in the file stops the stage.
def check_mapping(path, library, endpoints, cone_cells, masters):
    uses, pins, ends = {}, collections.defaultdict(dict), {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "use" and len(words) == 10:
                uses[words[1]] = words[5]
            elif words[0] == "connect" and len(words) == 4:
                pins[words[1]][words[2]] = words[3]
            elif words[0] == "endpoint" and len(words) == 4:
                ends[(words[1], words[2])] = words[3]
            elif not (words[0] == "tap" and len(words) == 6 or words[0] == "summary" and len(words) == 9):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")

    if set(ends) != {(cell, pin) for cell, pin, _ in endpoints}:
        fail(f"{path}: endpoints {sorted(ends)} are not those of the cone")
    if set(uses) - set(pins):
        fail(f"{path}: {sorted(set(uses) - set(pins))[:3]} used but not connected")
    cone_driver = {}
    old_nets = set()
    for cell, (master, connections) in cone_cells.items():
        cone_driver[connections[library.output(master)][1]] = cell
        old_nets.update(net for kind, net in connections.values() if kind == "old")
    old_nets.update(net for _, _, (kind, net) in endpoints if kind == "old")
    old_nets = sorted(old_nets)
    if len(old_nets) > MAX_CONE_INPUTS:
        fail(f"the cone reads {len(old_nets)} routed nets, too many for an exhaustive check")

    driver, high_sets = {}, set()
    for spare, connections in pins.items():
        if spare not in masters:
            fail(f"{path}: {spare} is not a spare of the listing")
        master = masters[spare]
        output = library.output(master)
        if spare.endswith("_" + TIE_HIGH):
            label = spare[:-len(TIE_HIGH) - 1]
            if connections != {output: f"{label}_tiehi"}:
                fail(f"{path}: {spare} connects {connections}, not its {output} to {label}_tiehi")
            high_sets.add(label)
            continue
        if spare not in uses or not spare.startswith(uses[spare] + "_"):
            fail(f"{path}: {spare} is connected but not used in its own set")
        expected = library.inputs(master) + [output]
        if sorted(connections) != sorted(expected):
            fail(f"{path}: {spare} connects {sorted(connections)}, not {sorted(expected)}")
        net = connections[output]
        if net in driver or net in old_nets or net == "tielo" or net.endswith("_tiehi"):
            fail(f"{path}: {spare} {output} drives {net}, which has another driver")
        driver[net] = spare

    for full, values in truth_tables(len(old_nets)):
        variables = dict(zip(old_nets, values))
        cone_values, mapped_values = {}, {}

        def cone_value(token):
            kind, net = token
            if kind == "old":
                return variables[net]
            if net not in cone_values:
                master, connections = cone_cells[cone_driver[net]]
                cone_values[net] = library.evaluate(
                    master, {pin: cone_value(connections[pin]) for pin in library.inputs(master)}, full)
            return cone_values[net]

        def mapped_value(net, spare):
            if net in variables:
                return variables[net]
            if net == "tielo":
                return 0
            if net.endswith("_tiehi"):
                if net != f"{uses[spare]}_tiehi" or uses[spare] not in high_sets:
                    fail(f"{path}: {spare} takes {net}, which the TIEHIx1 of its own set does not drive")
                return full
            if net not in mapped_values:
                if net not in driver:
                    fail(f"{path}: no spare drives {net}")
                mapped_values[net] = None
                source = driver[net]
                master = masters[source]
                mapped_values[net] = library.evaluate(
                    master, {pin: mapped_value(pins[source][pin], source) for pin in library.inputs(master)}, full)
            if mapped_values[net] is None:
                fail(f"{path}: {net} is in a loop")
            return mapped_values[net]

        for cell, pin, token in endpoints:
            got, expected = mapped_value(ends[(cell, pin)], None), cone_value(token)
            if got != expected:
                fail(f"{path}: {cell} {pin} differs from the cone at"
                     f" {first_difference(old_nets, values, got, expected)}")
    return len(old_nets)


def main():
    parser = argparse.ArgumentParser(description="Maps an ECO's cone onto the free spare cells of the routed design.")
    parser.add_argument("--cone", required=True, help="cone written by flow/eco_cone.py")
    parser.add_argument("--liberty", nargs="+", required=True, help="globs of the Liberty files of every cell")
    parser.add_argument("--lef", nargs="+",
                        default=[os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                              "lef", "*.lef")])
    parser.add_argument("--spares", required=True, help="spare listing of the routed design (flow/spares_list.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--vt", nargs="+", default=["SL", "L", "R"],
                        help="Vt of the sets that may serve, for a change whose paths need the faster sets")
    args = parser.parse_args()

    for path in (args.cone, args.spares, args.def_file, args.netlist):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    lefs = sorted(path for pattern in args.lef for path in glob.glob(pattern))
    library = Library(args.liberty, lefs)
    endpoints, cone_cells = read_cone(args.cone)
    listing, tie_nets = read_listing(args.spares)

    # CONE
    drivers = {}
    for cell, (master, connections) in cone_cells.items():
        kind = family(master)
        if kind not in FORMS:
            fail(f"{cell}: no form for {master}")
        output = library.output(master)
        if sorted(connections) != sorted(library.inputs(master) + [output]):
            fail(f"{cell}: pins {sorted(connections)} are not those of {master}")
        if connections[output][0] != "new" or connections[output][1] in drivers:
            fail(f"{cell}: output {connections[output]} is not a new net of its own")
        drivers[connections[output][1]] = cell
    for cell, (master, connections) in cone_cells.items():
        for pin, (kind, net) in connections.items():
            if kind == "new" and net not in drivers:
                fail(f"{cell} {pin}: new net {net} has no driver in the cone")
    for cell, pin, (kind, net) in endpoints:
        if kind == "new" and net not in drivers:
            fail(f"endpoint {cell} {pin}: new net {net} has no driver in the cone")

    # SETS
    sets = collections.defaultdict(dict)
    for name, (master, _, _) in listing.items():
        found = re.fullmatch(r"(spare_\w+?_\d+)_(\w+)", name)
        vt = found and re.fullmatch(rf"{found.group(2)}_ASAP7_75t_(SL|L|R)", master)
        if not vt:
            fail(f"{name} {master} is not a spare of the plan")
        sets[found.group(1)][found.group(2)] = (name, vt.group(1))
    full_sets = {label: members for label, members in sets.items()
                 if sorted(members) == sorted(SET_KINDS) and len({vt for _, vt in members.values()}) == 1
                 and f"{label}_tie" in tie_nets}
    if not full_sets:
        fail("no full spare set in the listing")
    vts = sorted({vt for members in full_sets.values() for _, vt in members.values()})
    for vt in vts:
        for kind, value in ((TIE_LOW, "0"), (TIE_HIGH, "1")):
            master = f"{kind}_ASAP7_75t_{vt}"
            pin = library.output(master)
            if library.functions[master][pin] != value or library.pins.get(master, {}).get(pin) != "OUTPUT":
                fail(f"{master} {pin} is not a constant {value} output in the Liberty and LEF")

    # FORM PROOFS
    # Every form of the table is proved on every Liberty cell of its kind, in every Vt of the sets.
    masters_by_family = collections.defaultdict(list)
    for master in sorted(library.functions):
        masters_by_family[family(master)].append(master)
    proved = 0
    for kind, texts in FORMS.items():
        if not masters_by_family[kind]:
            fail(f"forms for {kind}, but no Liberty cell of that kind")
        for master in masters_by_family[kind]:
            for text in texts:
                prove_form(library, master, text, vts)
                proved += 1
    cone_kinds = sorted({family(master) for master, _ in cone_cells.values()})
    print(f"forms: {sum(len(texts) for texts in FORMS.values())} of {len(FORMS)} kinds proved on {proved} cell and"
          f" form pairs in Vt {' '.join(vts)}, the cone takes {' '.join(cone_kinds)}")

    # ROUTED DESIGN
    units = def_units(args.def_file)
    places = eco_cone.read_places(args.def_file)
    _, _, netlist = eco_cone.read_netlist(args.netlist)
    for name, (master, x, y) in listing.items():
        if name not in places or name not in netlist or netlist[name][0] != master:
            fail(f"{name} of the listing is not in the routed DEF and netlist as {master}")
        if abs(places[name][0] / units - x) > 5e-4 or abs(places[name][1] / units - y) > 5e-4:
            fail(f"{name} stands at {places[name]} in the DEF, not at ({x}, {y}) of the listing")

    centres = {}

    def centre(name):
        if name not in centres:
            if name not in places or name not in netlist:
                fail(f"{name} is not in both the routed DEF and netlist")
            centres[name] = library.centre(netlist[name][0], places[name], units)
        return centres[name]

    # FREE SPARES
    # A spare is free while every input is on its set's tie net and its output is open.
    spares, taken = {}, 0
    for label, members in sorted(full_sets.items()):
        tie = f"{label}_tie"
        if members[TIE_LOW][1] not in args.vt:
            continue
        low_name = members[TIE_LOW][0]
        if netlist[low_name][1] != {library.output(listing[low_name][0]): tie}:
            taken += len(SET_KINDS) - 2
            continue
        high_name = members[TIE_HIGH][0]
        high = high_name if not netlist[high_name][1] else None
        unit = re.fullmatch(r"spare_(\w+?)_\d+", label).group(1)
        for kind in SET_KINDS[2:]:
            name, vt = members[kind]
            master = listing[name][0]
            if sorted(netlist[name][1]) != library.inputs(master) or set(netlist[name][1].values()) != {tie}:
                taken += 1
                continue
            spares[name] = {"kind": kind, "set": label, "unit": unit, "vt": vt, "tiehi": high}
            centre(name)
        if high:
            centre(high)
    print(f"spares: {len(full_sets)} full sets of {len(sets)}, {len(spares)} free logic spares,"
          f" {taken} taken by earlier changes")

    # TAPS
    old_nets = {net for _, connections in cone_cells.values() for kind, net in connections.values() if kind == "old"}
    old_nets.update(net for _, _, (kind, net) in endpoints if kind == "old")
    taps = collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        if name.startswith("spare_") or master.startswith("fakeram"):
            continue
        for pin, net in sorted(pins.items()):
            if net in old_nets and name in places:
                taps[net].append((name, pin))
                centre(name)
    for net in sorted(old_nets):
        if not taps[net]:
            fail(f"old net {net} has no placed cell pin in the routed design")
    for cell, pin, _ in endpoints:
        if cell not in netlist or pin not in netlist[cell][1]:
            fail(f"endpoint {cell} {pin} is not in the routed netlist")
        centre(cell)

    # ASSIGNMENT
    # Cone cells go from the endpoints back, each in its cheapest form on the nearest free spares.
    order, queue = [], [drivers[net] for _, _, (kind, net) in endpoints if kind == "new"]
    while queue:
        cell = queue.pop(0)
        if cell in order:
            continue
        order.append(cell)
        master, connections = cone_cells[cell]
        queue.extend(drivers[net] for pin, (kind, net) in sorted(connections.items())
                     if kind == "new" and pin != library.output(master))
    if sorted(order) != sorted(cone_cells):
        fail(f"cone cells {sorted(set(cone_cells) - set(order))[:3]} reach no endpoint")
    mapper = Mapper(library, cone_cells, endpoints, spares, taps, centres, args.prefix, vts[0])
    greedy, rounds = mapper.run(order)
    gates = [gate for cell in order for gate in mapper.gates[cell]]
    routed_nets = {net for _, pins in netlist.values() for net in pins.values()}
    new_nets = {gate.output[1] for gate in gates} | {f"{label}_tiehi" for label in full_sets}
    if len(new_nets) != len(gates) + len(full_sets) or new_nets & routed_nets:
        fail("a new net of the mapping repeats or is already a routed net")

    # WIRE LENGTHS
    reach = collections.defaultdict(list)
    for gate, target in mapper.connections():
        reach[gate.label].append(mapper.length(gate, target))
        if target[0] == "gate":
            reach[target[1]].append(mapper.length(gate, target))
    farthest = {gate.label: max(reach[gate.label], default=0.0) for gate in gates}

    # MAPPING
    high_sets = sorted({spares[mapper.place[gate.label]]["set"] for gate in gates if HIGH in gate.pins.values()})
    used_sets = sorted({spares[mapper.place[gate.label]]["set"] for gate in gates})
    # The mapping is checked before it takes the name of the output, so a failed run leaves none.
    if os.path.exists(args.out):
        os.remove(args.out)
    partial = args.out + ".partial"
    with open(partial, "w") as out:
        out.write(f"# Spare mapping of the cone {args.cone}, written by flow/eco_spares.py\n")
        out.write("# connect takes every pin of a used spare: a routed net, a new net, tielo (the pin stays on its\n"
                  "# set's tie net) or the new net SET_tiehi from the set's own TIEHIx1. Each tap line follows the\n"
                  "# spare that reads the old net, and gives the existing pin it joins with its cell's centre.\n")
        out.write("# distance_um is the farthest cell that the spare is wired to, centre to centre.\n")
        for cell in order:
            master, _ = cone_cells[cell]
            out.write(f"# {cell} {master} as {FORMS[family(master)][mapper.forms[cell]]}\n")
            for gate in mapper.gates[cell]:
                spare = mapper.place[gate.label]
                entry = spares[spare]
                out.write(f"use {spare} form_of {cell} set {entry['set']} vt {entry['vt']}"
                          f" distance_um {farthest[gate.label]:.3f}\n")
                for pin, token in sorted(gate.pins.items()):
                    net = f"{entry['set']}_tiehi" if token == HIGH else token[-1]
                    out.write(f"connect {spare} {pin} {net}\n")
                out.write(f"connect {spare} {gate.output[0]} {gate.output[1]}\n")
                for net in sorted({token[1] for token in gate.pins.values() if token[0] == "old"}):
                    _, tap_cell, tap_pin = mapper.nearest_tap(spare, net)
                    x, y = centres[tap_cell]
                    out.write(f"tap {net} {tap_cell} {tap_pin} {x:.3f} {y:.3f}\n")
        # A set's TIEHIx1 that drives its tiehi net is used too: it loses its dont_touch.
        for label in high_sets:
            high, vt = full_sets[label][TIE_HIGH]
            reach = max(mapper.distance(high, mapper.place[gate.label]) for gate in gates
                        if spares[mapper.place[gate.label]]["set"] == label and HIGH in gate.pins.values())
            out.write(f"use {high} form_of tie_high set {label} vt {vt} distance_um {reach:.3f}\n")
            out.write(f"connect {high} {library.output(listing[high][0])} {label}_tiehi\n")
        for cell, pin, (kind, net) in endpoints:
            out.write(f"endpoint {cell} {pin} {net}\n")
            if kind == "old":
                tap_cell, tap_pin = min(taps[net], key=lambda tap: (mapper.distance(cell, tap[0]), tap))
                x, y = centres[tap_cell]
                out.write(f"tap {net} {tap_cell} {tap_pin} {x:.3f} {y:.3f}\n")
        worst = max(farthest.values(), default=0.0)
        out.write(f"summary cone_cells {len(cone_cells)} spares_used {len(gates)} sets_used {len(used_sets)}"
                  f" max_distance_um {worst:.3f}\n")

    masters = {name: master for name, (master, _, _) in listing.items()}
    inputs = check_mapping(partial, library, endpoints, cone_cells, masters)
    os.replace(partial, args.out)
    print(f"mapping: {len(endpoints)} endpoints equal to the cone on all 2^{inputs} values of its routed nets")

    # REPORT
    print(f"{'spare':28} {'kind':8} {'set':20} {'unit':11} {'vt':5} {'distance_um':>11}  cone cell")
    for gate in gates:
        spare = mapper.place[gate.label]
        entry = spares[spare]
        print(f"{spare:28} {gate.kind:8} {entry['set']:20} {entry['unit']:11} {VT_NAMES[entry['vt']]:5}"
              f" {farthest[gate.label]:11.3f}  {gate.cell}")
    counts = collections.Counter(gate.kind for gate in gates)
    print("by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in SET_KINDS[2:] if counts[kind]))
    print(f"cone cells {len(cone_cells)}, spares used {len(gates)} and {len(high_sets)} TIEHIx1, sets used"
          f" {len(used_sets)}, farthest wire {worst:.3f} um")
    print(f"wire {greedy:.1f} um after the greedy pass, {mapper.total():.1f} um after {rounds} rounds of moves,"
          f" swaps and form changes")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
