#!/usr/bin/env python3
"""Finds the logic that a functional ECO must add to a routed netlist.

Both netlists are simulated on the same random values at the registers, macro outputs and
input ports. An endpoint whose new function differs from the routed one is changed. Its cone
is taken from the new netlist back to nets whose function the routed netlist already has,
and is written as a list of cells and connections for the layout script.
"""
import argparse
import glob
import gzip
import hashlib
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")
CONSTANT = ("TIEHI", "TIELO")
# Nets that are nearly constant on random values could match by chance, so they are copied
# and never matched.
MATCH_LOW = WIDTH // 50
MATCH_HIGH = WIDTH - MATCH_LOW


# LIBERTY FUNCTIONS
def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = block[:block.index(")")].strip().strip('"')
                outputs = {}
                for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                    if re.search(r"direction\s*:\s*\"?output", body):
                        found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                        outputs[pin] = found.group(1) if found else None
                functions[name] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError("function not understood: " + text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = "lambda %s: (%s) & %d" % (", ".join(names), expression, MASK)
    return names, eval(code)


# NETLIST
def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    inputs, outputs = [], []
    for kind, rest in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
        found = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest.strip())
        names = ([f"{found.group(3)}[{bit}]" for bit in range(int(found.group(2)), int(found.group(1)) + 1)]
                 if found else [rest.strip()])
        (inputs if kind == "input" else outputs).extend(names)
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", body):
            bits = split_bus(net)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cells[name.lstrip("\\")] = (master, pins)
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, functions):
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_output(self, master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in self.functions.get(master, {})

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return net in self.inputs or net.startswith("1'b")
        return self.cells[source[0]][0].startswith(SEQUENTIAL + CONSTANT)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None or self.leaf(top):
                self.values[top] = self.leaf_value(top, source)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.cells[name]
            names, function = self.compiled(master, pin)
            missing = [pins[arg] for arg in names if pins[arg] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[top] = function(*[self.values[pins[arg]] for arg in names])
            stack.pop()
        return self.values[net]

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in COMPILED:
            COMPILED[key] = compile_function(self.functions[master][pin])
        return COMPILED[key]

    def leaf_value(self, net, source):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        if source is None:
            tag = "port " + net
        else:
            master = self.cells[source[0]][0]
            if master.startswith("TIEHI"):
                return MASK
            if master.startswith("TIELO"):
                return 0
            tag = "cell %s %s" % source
        return random_bits(tag, bus_bit(net if source is None else "%s %s" % source))


COMPILED = {}


# RANDOM VALUES
# A quarter of the values give bit i of every bus one shared value, and a quarter do the same
# with the lowest bit drawn apart, so that buses meet as equal and as one apart. A comparator
# that changed from > to >= differs only there.
def bus_bit(name):
    found = re.search(r"\[(\d+)\][^\[]*$", name)
    return int(found.group(1)) if found else None


def random_bits(tag, index):
    own = int.from_bytes(hashlib.shake_256(tag.encode()).digest(WIDTH // 8), "little")
    if index is None:
        return own
    shared = int.from_bytes(hashlib.shake_256(b"bit %d" % index).digest(WIDTH // 8), "little")
    quarter = (1 << (WIDTH // 4)) - 1
    equal = shared & (quarter << (WIDTH // 2))
    near = (own if index == 0 else shared) & (quarter << (3 * WIDTH // 4))
    return (own & ((1 << (WIDTH // 2)) - 1)) | equal | near


def read_places(path):
    places = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    return places


def read_top_layers(path):
    """The highest metal layer that each routed net's wires reach, by number."""
    tops = {}
    with open(path) as stream:
        inside, name, top = False, None, 0
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name, top = words[1].replace("\\", ""), 0
            for metal in re.findall(r"\b(?:ROUTED|NEW) M(\d)", line):
                top = max(top, int(metal))
            for upper in re.findall(r"\bVIA\d(\d)", line):
                top = max(top, int(upper))
            if line.rstrip().endswith(";") and name is not None:
                tops[name] = top
                name = None
    return tops


def endpoints(netlist):
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith(SEQUENTIAL):
            continue
        for pin, net in pins.items():
            if netlist.is_output(master, pin) or pin in ("CLK", "clk", "SE", "SI"):
                continue
            yield (name, pin), net
    for port in netlist.outputs:
        yield ("port", port), port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--skip-port", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-layer", type=int, help="prefer nets whose wires stay at or below this metal")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    routed = Netlist(args.routed, functions)
    synth = Netlist(args.synth, functions)

    # CHANGED ENDPOINTS
    routed_ends = dict(endpoints(routed))
    changed = []
    for key, net in endpoints(synth):
        if key[0] == "port" and any(re.fullmatch(pattern, key[1]) for pattern in args.skip_port):
            continue
        if key not in routed_ends:
            sys.exit("endpoint %s %s is not in the routed netlist" % key)
        if synth.value(net) != routed.value(routed_ends[key]):
            changed.append((key, net))
    if not changed:
        sys.exit("no endpoint changed")

    # ROUTED NETS BY FUNCTION
    # Among nets of one function, the one that passes nearest the changed register is taken,
    # and a hold buffer's output only where no other serves. A register's own output net can
    # run across the die to a buffer, so loading it at its source costs a long wire.
    places = read_places(args.placed)
    targets = [places[key[0]] for key, _ in changed if key[0] in places]
    if not targets:
        sys.exit("no changed endpoint is placed")
    pins_of = {}
    for name, (master, pins) in routed.cells.items():
        for net in pins.values():
            pins_of.setdefault(net, []).append(name)

    def distance(net):
        best = float("inf")
        for name in pins_of.get(net, []):
            if name in places:
                x, y = places[name]
                best = min(best, min(abs(x - tx) + abs(y - ty) for tx, ty in targets))
        return best

    # A metal-only change routes every old net that it loads again, on the lower layers, so
    # nets whose wires stay there come first.
    tops = read_top_layers(args.placed) if args.top_layer else {}
    known = {}
    for net in list(routed.driver) + routed.inputs:
        value = routed.value(net)
        source = routed.driver.get(net)
        master = routed.cells[source[0]][0] if source else "port"
        high = 1 if args.top_layer and tops.get(net, 0) > args.top_layer else 0
        rank = (high, 1 if master.startswith("HB") else 0, distance(net))
        if value not in known or rank < known[value][0]:
            known[value] = (rank, net)

    # CONE
    cells, nets, reused, order = {}, {}, set(), []

    def routed_net(net):
        value = synth.value(net)
        if synth.leaf(net):
            if value not in known:
                sys.exit("leaf %s has no routed net" % net)
            return known[value][1]
        if MATCH_LOW <= bin(value).count("1") <= MATCH_HIGH and value in known:
            return known[value][1]
        return None

    def visit(net):
        if net in nets:
            return nets[net]
        found = routed_net(net)
        if found is not None:
            reused.add(found)
            nets[net] = ("old", found)
            return nets[net]
        name, _ = synth.driver[net]
        nets[net] = ("new", "%snet_%d" % (args.prefix, len(nets)))
        master, pins = synth.cells[name]
        connections = {}
        for pin, pin_net in pins.items():
            connections[pin] = nets[pin_net] if synth.is_output(master, pin) and pin_net in nets else None
        for pin, pin_net in pins.items():
            if not synth.is_output(master, pin):
                connections[pin] = visit(pin_net)
        for pin, pin_net in pins.items():
            if synth.is_output(master, pin) and connections[pin] is None:
                nets[pin_net] = ("new", "%snet_%d" % (args.prefix, len(nets)))
                connections[pin] = nets[pin_net]
        cell = "%scell_%d" % (args.prefix, len(cells))
        cells[cell] = (master, connections)
        order.append(cell)
        return nets[net]

    with open(args.out, "w") as stream:
        for (key, net) in changed:
            kind, target = visit(net)
            stream.write("endpoint %s %s %s %s\n" % (key[0], key[1], kind, target))
        for cell in order:
            master, connections = cells[cell]
            stream.write("cell %s %s\n" % (cell, master))
            for pin, (kind, target) in sorted(connections.items()):
                stream.write("pin %s %s %s %s\n" % (cell, pin, kind, target))
    print("changed endpoints %d, new cells %d, routed nets reused %d" % (len(changed), len(cells), len(reused)))
    for (key, net) in changed:
        print("changed %s %s" % key)


if __name__ == "__main__":
    main()
