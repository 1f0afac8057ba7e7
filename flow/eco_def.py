#!/usr/bin/env python3
"""Metal-only ECO on a routed DEF: new connections, the router's scratch DEF, and its routes spliced back.

patch   applies the spare mapping to the start DEF. Every cell stays; pins change nets. A net that
        gains a pin is routed again whole, and a pin that leaves a net takes with it the wires that
        served only that pin, on the layers that may change. The scratch DEF holds every other net
        as special wiring, so that the router sees it as fixed and routes only the changed nets.
splice  puts the router's wires for those nets into the patched DEF.
"""
import argparse
import collections
import re
import sys

UNITS = 1000


def fail(message):
    sys.exit("eco_def: " + message)


# TECHNOLOGY AND CELLS
def read_lef(paths):
    """Layer widths, via shapes by layer, and the pin rectangles and sizes of the cells."""
    widths, layer_order, vias, macros = {}, [], {}, {}
    for path in paths:
        with open(path) as stream:
            lines = stream.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[index].startswith(" "):
                name = words[1]
                layer_order.append(name)
                while not lines[index].strip().startswith("END " + name):
                    inner = lines[index].split()
                    if inner and inner[0] == "WIDTH" and name not in widths:
                        widths[name] = round(float(inner[1]) * UNITS)
                    index += 1
            elif len(words) >= 2 and words[0] == "VIA" and not lines[index].startswith(" "):
                name, layer, shapes = words[1], None, collections.defaultdict(list)
                while not lines[index].strip().startswith("END " + name):
                    inner = lines[index].replace(";", " ").split()
                    if inner and inner[0] == "LAYER":
                        layer = inner[1]
                    elif inner and inner[0] == "RECT":
                        shapes[layer].append(tuple(round(float(v) * UNITS) for v in inner[1:5]))
                    index += 1
                vias[name] = dict(shapes)
            elif len(words) >= 2 and words[0] == "MACRO":
                name, size, pins, pin, layer = words[1], None, {}, None, None
                while not lines[index].strip() == "END " + name:
                    inner = lines[index].replace(";", " ").split()
                    if inner and inner[0] == "SIZE":
                        size = (round(float(inner[1]) * UNITS), round(float(inner[3]) * UNITS))
                    elif inner and inner[0] == "PIN":
                        pin = inner[1]
                        pins[pin] = []
                    elif inner and inner[0] == "LAYER":
                        layer = inner[1]
                    elif inner and inner[0] == "RECT" and pin is not None:
                        pins[pin].append((layer, tuple(round(float(v) * UNITS) for v in inner[1:5])))
                    elif inner and inner[0] == "OBS":
                        pin = None
                    index += 1
                macros[name] = (size, pins)
            index += 1
    return widths, layer_order, vias, macros


def place_box(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        fail("orientation %s is not handled" % orient)
    xs = sorted(p[0] + origin[0] for p in points)
    ys = sorted(p[1] + origin[1] for p in points)
    return (xs[0], ys[0], xs[1], ys[1])


# DEF STATEMENTS
class Def:
    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.section = {}
        for index, line in enumerate(self.lines):
            for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                if line.startswith(name + " "):
                    self.section[name] = [index, None]
                if line.startswith("END " + name):
                    self.section[name][1] = index
        for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if name not in self.section or self.section[name][1] is None:
                fail("%s: no %s section" % (path, name))
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40]))
        if not units or int(units.group(1)) != UNITS:
            fail("%s: DEF units are not %d a micron" % (path, UNITS))

    def statements(self, name, original=False):
        start, end = self.section[name]
        buffer = []
        for line in self.lines[start + 1:end]:
            if not buffer and not line.strip():
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(part.strip() for part in buffer)
                yield (text, "\n".join(buffer)) if original else text
                buffer = []
        if buffer:
            fail("unterminated statement in %s: %s" % (name, buffer[0][:80]))

    def components(self, wanted):
        places = {}
        for statement in self.statements("COMPONENTS"):
            words = statement.split()
            name = words[1].replace("\\", "")
            if name in wanted:
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                places[name] = (words[2], (int(found.group(1)), int(found.group(2))), found.group(3))
        return places

    def via_shapes(self):
        shapes = {}
        for statement in self.statements("VIAS"):
            name = statement.split()[1]
            rects = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rects:
                by_layer = collections.defaultdict(list)
                for layer, *values in rects:
                    by_layer[layer].append(tuple(int(v) for v in values))
                shapes[name] = dict(by_layer)
        return shapes


class Net:
    """One statement of the NETS section: its pins, its properties and its wires."""

    def __init__(self, statement):
        body = statement.rstrip(";").strip()
        if not body.startswith("- "):
            fail("unparsed net statement: " + body[:80])
        split = body.find(" + ")
        head = body if split < 0 else body[:split]
        tail = "" if split < 0 else body[split:]
        words = head.split()
        self.name = words[1]
        self.pins = re.findall(r"\( (\S+) (\S+) \)", head)
        if len(re.findall(r"\(", head)) != len(self.pins):
            fail("unparsed pins of " + self.name)
        routed = tail.find("+ ROUTED")
        if re.search(r"\+ (FIXED|COVER|SHIELD)", tail):
            fail("net %s has wiring of a kind that is not handled" % self.name)
        self.properties = (tail if routed < 0 else tail[:routed]).strip()
        self.wires = [] if routed < 0 else [piece.strip() for piece in tail[routed + len("+ ROUTED"):].split(" NEW ")]
        self.ndr = re.search(r"NONDEFAULTRULE (\S+)", self.properties)
        self.original = None
        self.start = (list(self.pins), list(self.wires))

    def text(self):
        if self.original is not None and self.start == (self.pins, self.wires):
            return self.original
        lines = ["    - %s %s" % (self.name, " ".join("( %s %s )" % pin for pin in self.pins))]
        if self.properties:
            lines[0] += " " + self.properties
        for index, wire in enumerate(self.wires):
            lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", wire))
        return "\n".join(lines) + " ;"


# WIRE GEOMETRY
WIRE = re.compile(r"^(\w+)( TAPER)? \( (-?\d+) (-?\d+)(?: (-?\d+))? \)(.*)$")


class Geometry:
    def __init__(self, widths, vias, ndr_widths):
        self.widths, self.vias, self.ndr_widths = widths, vias, ndr_widths

    def shapes(self, net, wire):
        """The shapes of one wire statement as (kind, layer, box) for metal and (via, name, x, y)."""
        found = WIRE.match(wire)
        if not found:
            fail("unparsed wire of %s: %s" % (net.name, wire))
        layer, taper, x, y, extension, rest = found.groups()
        x, y = int(x), int(y)
        width = self.widths[layer]
        if net.ndr and not taper:
            width = self.ndr_widths[net.ndr.group(1)].get(layer, width)
        rest = rest.strip()
        if not rest:
            return [("metal", layer, (x - width // 2, y - width // 2, x + width // 2, y + width // 2))]
        second = re.match(r"^\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)$", rest)
        if second:
            x2 = x if second.group(1) == "*" else int(second.group(1))
            y2 = y if second.group(2) == "*" else int(second.group(2))
            start = width // 2 if extension is None else int(extension)
            end = width // 2 if second.group(3) is None else int(second.group(3))
            if x != x2 and y != y2:
                fail("diagonal wire of " + net.name)
            if y == y2:
                low, high = (x, x2) if x <= x2 else (x2, x)
                low_ext, high_ext = (start, end) if x <= x2 else (end, start)
                return [("metal", layer, (low - low_ext, y - width // 2, high + high_ext, y + width // 2))]
            low, high = (y, y2) if y <= y2 else (y2, y)
            low_ext, high_ext = (start, end) if y <= y2 else (end, start)
            return [("metal", layer, (x - width // 2, low - low_ext, x + width // 2, high + high_ext))]
        patch = re.match(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", rest)
        if patch:
            a, b, c, d = (int(v) for v in patch.groups())
            return [("metal", layer, (x + a, y + b, x + c, y + d))]
        via = re.match(r"^(\S+)$", rest)
        if via:
            name = via.group(1)
            if name not in self.vias:
                fail("via %s of %s is not defined" % (name, net.name))
            return [("via", name, x, y)]
        fail("unparsed wire of %s: %s" % (net.name, wire))

    def boxes(self, shape):
        """Each (layer, box) that a shape draws."""
        if shape[0] == "metal":
            return [(shape[1], shape[2])]
        _, name, x, y = shape
        return [(layer, (x + a, y + b, x + c, y + d)) for layer, rects in self.vias[name].items()
                for a, b, c, d in rects]

    def special(self, net, wire):
        """The same shapes as special wiring, which the router keeps as they are."""
        parts = []
        for shape in self.shapes(net, wire):
            if shape[0] == "metal":
                x1, y1, x2, y2 = shape[2]
                parts.append("+ RECT %s ( %d %d ) ( %d %d )" % (shape[1], x1, y1, x2, y2))
            else:
                layer = WIRE.match(wire).group(1)
                parts.append("+ ROUTED %s 0 ( %d %d ) %s" % (layer, shape[2], shape[3], shape[1]))
        return parts


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# PRUNING
def prune(net, gone, pin_boxes, geometry, free_layers):
    """Drops the wires that served only the pins in gone, as far as the free layers reach."""
    shapes = []
    for wire in net.wires:
        found = geometry.shapes(net, wire)
        if len(found) != 1:
            fail("wire of %s draws %d shapes" % (net.name, len(found)))
        shapes.append((wire, found[0], geometry.boxes(found[0])))
    kept_pins = [pin for pin in net.pins if pin not in gone]

    def linked(first, second):
        return any(la == lb and touches(ba, bb) for la, ba in first[2] for lb, bb in second[2])

    def on_pin(shape, pins):
        return any(layer == pin_layer and touches(box, pin_box) for layer, box in shape[2]
                   for pin in pins for pin_layer, pin_box in pin_boxes.get(pin, []))

    alive = set(range(len(shapes)))
    work = [i for i in alive if on_pin(shapes[i], gone)]
    if not work:
        fail("no wire of %s reaches %s" % (net.name, sorted(gone)))
    removed = []
    while work:
        index = work.pop()
        if index not in alive:
            continue
        shape = shapes[index]
        if any(layer not in free_layers for layer, _ in shape[2]):
            continue
        neighbours = [j for j in alive if j != index and linked(shape, shapes[j])]
        if on_pin(shape, kept_pins) or (len(neighbours) > 1 and not on_pin(shape, gone)):
            continue
        # A wire that ends on a held via or on a via of a kept pin stays, or the via's enclosure
        # alone would break the minimum area of the layer.
        if shape[1][0] == "metal" and any(on_pin(shapes[j], kept_pins) or any(layer not in free_layers for layer, _
                                                                           in shapes[j][2]) for j in neighbours):
            continue
        alive.discard(index)
        removed.append(shape[0])
        work.extend(neighbours)
    # A via that stays must keep metal beside it on each layer that it encloses, or its
    # enclosure alone breaks the minimum area: the wire removed there comes back as a stub.
    for index in sorted(alive):
        if shapes[index][1][0] != "via":
            continue
        for layer, box in shapes[index][2]:
            if not layer.startswith("M") or on_pin(shapes[index], kept_pins):
                continue
            if any(j != index and shapes[j][1][0] == "metal" and any(l == layer and touches(b, box) for l, b in shapes[j][2])
                   for j in alive):
                continue
            stubs = [j for j in range(len(shapes)) if j not in alive and shapes[j][1][0] == "metal"
                     and any(l == layer and touches(b, box) for l, b in shapes[j][2])]
            if stubs:
                alive.add(stubs[0])
                removed.remove(shapes[stubs[0]][0])
    net.wires = [shapes[i][0] for i in sorted(alive)]
    return removed


# MAPPING
def read_mapping(path):
    mapping = {"connect": [], "endpoint": [], "use": []}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "summary":
                continue
            if words[0] == "connect" and len(words) == 4:
                mapping["connect"].append(tuple(words[1:]))
            elif words[0] == "endpoint" and len(words) == 4:
                mapping["endpoint"].append(tuple(words[1:]))
            elif words[0] == "tap":
                continue
            elif words[0] == "use" and len(words) >= 2:
                mapping["use"].append(words[1])
            else:
                fail("unparsed mapping line: " + line.strip())
    return mapping


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def patch(args):
    widths, _, lef_vias, macros = read_lef(args.lef)
    start = Def(args.start)
    vias = dict(lef_vias)
    vias.update(start.via_shapes())
    ndr_widths = collections.defaultdict(dict)
    text = "\n".join(start.lines[:start.section["COMPONENTS"][0]])
    for rule, body in re.findall(r"- (\S+)((?:\s+\+ LAYER \S+ WIDTH \d+ SPACING \d+)+)", text):
        for layer, width in re.findall(r"LAYER (\S+) WIDTH (\d+)", body):
            ndr_widths[rule][layer] = int(width)
    geometry = Geometry(widths, vias, ndr_widths)
    mapping = read_mapping(args.mapping)
    free_layers = set(args.free_layers)

    nets = collections.OrderedDict()
    net_of = {}
    for statement, original in start.statements("NETS", original=True):
        net = Net(statement)
        net.original = original
        nets[net.name] = net
        for pin in net.pins:
            net_of[pin] = net.name

    # CONNECTIONS
    # A pin that changes net leaves its old one first; tie nets of used sets are routed anew.
    # A pin tied high goes to its set's TIEHIx1, whose output drives a new net of the set.
    connects = []
    for cell, pin, target in mapping["connect"]:
        if target == "tiehi":
            group = re.fullmatch(r"(spare_\w+_\d+)_\w+", cell)
            if not group:
                fail("%s is not a spare of a set" % cell)
            target = group.group(1) + "_tiehi"
            driver = (group.group(1) + "_TIEHIx1", "H", target)
            if driver not in connects:
                connects.append(driver)
        if (cell, pin, target) not in connects:
            connects.append((cell, pin, target))
    moves = [(def_name(cell), pin, def_name(target)) for cell, pin, target in connects if target != "tielo"]
    moves += [(def_name(cell), pin, def_name(target)) for cell, pin, target in mapping["endpoint"]]
    left = collections.defaultdict(set)
    created, rerouted, pruned = [], set(), {}
    for cell, pin, target in moves:
        old = net_of.get((cell, pin))
        if old is not None:
            left[old].add((cell, pin))
            nets[old].pins.remove((cell, pin))
        if target not in nets:
            if not target.startswith(args.prefix) and not target.endswith("_tiehi"):
                fail("net %s is neither in the start nor new" % target)
            nets[target] = Net("- %s + USE SIGNAL ;" % target)
            created.append(target)
        nets[target].pins.append((cell, pin))
        net_of[(cell, pin)] = target
        rerouted.add(target)

    # OLD NETS
    # An old net that gains a load is routed again whole, so its wires must lie on the free
    # layers. One that loses a pin keeps its wires, less those that served only that pin, as far
    # as the free layers reach; the spares' tie nets are routed again.
    def layers_of(net):
        return {layer for wire in net.wires for shape in geometry.shapes(net, wire) for layer, _ in geometry.boxes(shape)}

    for name in list(rerouted):
        if name in created or not nets[name].wires:
            continue
        held = sorted(layers_of(nets[name]) - free_layers)
        if held:
            fail("net %s gains a load but has wires on the held layers %s" % (name, held))
        nets[name].wires = []

    cut = [name for name in left if not re.fullmatch(r"spare_\w+_\d+_tie", name) and name not in rerouted]
    places = start.components({cell.replace("\\", "") for name in cut for cell, _ in nets[name].pins + list(left[name])
                               if cell != "PIN"})

    def pin_boxes(pins):
        boxes = {}
        for cell, pin in pins:
            if cell == "PIN":
                continue
            master, origin, orient = places[cell.replace("\\", "")]
            size, shapes = macros[master]
            boxes[(cell, pin)] = [(layer, place_box(box, origin, orient, size)) for layer, box in shapes[pin]]
        return boxes

    for old, gone in left.items():
        net = nets[old]
        if re.fullmatch(r"spare_\w+_\d+_tie", old):
            net.wires = []
            rerouted.add(old)
        elif old not in rerouted and len(net.pins) < 2 and not layers_of(net) - free_layers:
            pruned[old] = net.wires
            net.wires = []
        elif old not in rerouted:
            pruned[old] = prune(net, gone, pin_boxes(list(gone) + net.pins), geometry, free_layers)

    # PATCHED DEF
    def write(path, body):
        lines = start.lines
        nets_start, nets_end = start.section["NETS"]
        with open(path, "w") as stream:
            stream.write("\n".join(lines[:nets_start]) + "\n")
            stream.write("NETS %d ;\n" % len(body))
            for entry in body:
                stream.write(entry + "\n")
            stream.write("\n".join(lines[nets_end:]))

    write(args.patched, [net.text() for net in nets.values()])

    # SCRATCH DEF
    # Held nets go to SPECIALNETS with their shapes as special wires; the router routes the rest.
    special_start, special_end = start.section["SPECIALNETS"]
    special_lines = start.lines[special_start + 1:special_end]
    held = []
    for net in nets.values():
        if net.name in rerouted:
            continue
        parts = []
        for wire in net.wires:
            parts.extend(geometry.special(net, wire))
        use = re.search(r"\+ USE \w+", net.properties)
        held.append("    - %s %s %s %s ;" % (net.name, " ".join("( %s %s )" % pin for pin in net.pins),
                                             use.group(0) if use else "", " ".join(parts)))
    route = [nets[name] for name in nets if name in rerouted]
    with open(args.scratch, "w") as stream:
        lines = start.lines
        stream.write("\n".join(lines[:special_start]) + "\n")
        original = sum(1 for line in special_lines if line.strip().startswith("- "))
        stream.write("SPECIALNETS %d ;\n" % (original + len(held)))
        stream.write("\n".join(special_lines) + "\n")
        for entry in held:
            stream.write(entry + "\n")
        stream.write("END SPECIALNETS\n")
        stream.write("\n".join(lines[special_end + 1:start.section["NETS"][0]]) + "\n")
        stream.write("NETS %d ;\n" % len(route))
        for net in route:
            stream.write(net.text() + "\n")
        stream.write("\n".join(lines[start.section["NETS"][1]:]))

    with open(args.summary, "w") as stream:
        stream.write("# nets of the metal-only change, written by flow/eco_def.py patch\n")
        for name in created:
            stream.write("created %s\n" % name)
        for name in sorted(rerouted):
            stream.write("routed %s\n" % name)
        for old, wires in pruned.items():
            stream.write("pruned %s %d wires, pins left %d\n" % (old, len(wires), len(nets[old].pins)))
            for wire in wires:
                stream.write("  %s\n" % wire)
    print("patch: %d nets created, %d routed anew, %d pruned, %d held" % (
        len(created), len(rerouted), len(pruned), len(held)))


def splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    wires = {}
    for statement in routed.statements("NETS"):
        net = Net(statement)
        if not net.wires:
            fail("net %s has no wires after routing" % net.name)
        wires[net.name] = net.wires
    out = []
    used = set()
    for statement, original in patched.statements("NETS", original=True):
        net = Net(statement)
        net.original = original
        if net.name in wires:
            if net.wires:
                fail("net %s is routed anew but keeps wires" % net.name)
            net.wires = wires[net.name]
            used.add(net.name)
        out.append(net.text())
    missing = sorted(set(wires) - used)
    if missing:
        fail("routed nets that the patched DEF lacks: %s" % missing[:5])
    start, end = patched.section["NETS"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(patched.lines[:start]) + "\n")
        stream.write("NETS %d ;\n" % len(out))
        for entry in out:
            stream.write(entry + "\n")
        stream.write("\n".join(patched.lines[end:]))
    print("splice: %d routed nets put into %d" % (len(used), len(out)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("patch")
    first.add_argument("--start", required=True)
    first.add_argument("--mapping", required=True)
    first.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    first.add_argument("--free-layers", nargs="+", required=True)
    first.add_argument("--prefix", required=True)
    first.add_argument("--patched", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--summary", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    patch(args) if args.command == "patch" else splice(args)


if __name__ == "__main__":
    main()
