#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TECH_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"
CELLS = "cells"  # placement of the components, a stand-in layer below M1
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_VALUES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE", "XTALK",
              "FREQUENCY", "SHIELDNET", "VOLTAGE"}
COMPONENT_KEYWORDS = {"EEQMASTER", "GENERATE", "SOURCE", "UNPLACED", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT",
                      "REGION", "PROPERTY"}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"}
SECTIONS = ("COMPONENTS", "PINS", "FILLS", "SPECIALNETS", "NETS")
SKIPPED = {"NONDEFAULTRULES", "STYLES", "REGIONS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "SCANCHAINS", "GROUPS"}
NETS_LISTED = 6


class DefError(Exception):
    pass


# TECHNOLOGY LEF
def read_tech(path):
    layers, kinds, vias = [], {}, {}
    block = end = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if block:
                if words[0] == "END" and words[1:2] == [end]:
                    block = None
                elif block[0] == "LAYER" and words[0] == "TYPE":
                    kinds[block[1]] = words[1]
                elif block[0] == "VIA" and words[0] == "LAYER":
                    vias[block[1]].add(words[1])
                elif block[0] == "VIA" and words[0] == "LAYERS":
                    vias[block[1]].update(words[1:4])
            elif words[-1] != ";" and words[0] != "END":
                # Every block ends with END and its name, or its keyword when it has no name.
                block = tuple(words[:2])
                end = words[1] if len(words) > 1 else words[0]
                if words[0] == "LAYER" and len(words) > 1:
                    layers.append(words[1])
                elif words[0] == "VIA" and len(words) > 1:
                    vias[words[1]] = set()
    if not layers or not vias:
        raise DefError(f"{path}: no layers or no vias read")
    for name, via_layers in vias.items():
        unknown = via_layers - set(layers)
        if unknown or len(via_layers) < 2:
            raise DefError(f"{path}: via {name} on layers {sorted(via_layers)}")
    return layers, kinds, vias


class Vias:
    """Layers of each via, from the DEF's own VIAS section first and then the technology LEF."""

    def __init__(self, tech):
        self.layers, self.kinds, lef_vias = tech
        self.order = {layer: index for index, layer in enumerate(self.layers)}
        self.table = {}
        for name, via_layers in lef_vias.items():
            self.add(name, via_layers, ("LEF", name))

    def add(self, name, via_layers, definition):
        ordered = tuple(sorted(via_layers, key=self.order.__getitem__))
        metals = [layer for layer in ordered if self.kinds.get(layer) != "CUT"]
        if len(metals) != 2:
            raise DefError(f"via {name} does not join two metal layers: {' '.join(ordered)}")
        self.table[name] = (ordered, metals[0], metals[1], hash(definition))

    def get(self, name, reader):
        via = self.table.get(name)
        if via is None:
            reader.fail(f"via {name} is defined neither in the DEF nor in the technology LEF")
        return via


# TOKENS
class Reader:
    def __init__(self, path):
        self.path = path
        self.handle = open(path, "rb")
        self.words = []
        self.index = self.count = 0
        self.spliced = False
        self.line_number = 0
        self.line_start = self.offset = 0

    def fill(self):
        while self.index >= self.count:
            line = self.handle.readline()
            if not line:
                raise DefError(f"{self.path}: the file ends before END DESIGN")
            self.line_start = self.offset
            self.offset += len(line)
            if self.line_number is not None:
                self.line_number += 1
            text = line.decode("latin-1")
            if '"' in text or "#" in text:
                words = []
                for word in re.findall(r'"[^"]*"|\S+', text):
                    if word.startswith("#"):
                        break
                    words.append(word)
            else:
                words = text.split()
            self.words = words
            self.index, self.count = 0, len(words)
            self.spliced = False

    def next(self):
        index = self.index
        if index >= self.count:
            self.fill()
            index = 0
        self.index = index + 1
        return self.words[index]

    def peek(self):
        if self.index >= self.count:
            self.fill()
        return self.words[self.index]

    def unread(self, words):
        """Give back the words just read, in their order."""
        if self.index >= len(words) and self.words[self.index - len(words):self.index] == words:
            self.index -= len(words)
        else:
            self.words = words + self.words[self.index:]
            self.index, self.count = 0, len(self.words)
            self.spliced = True

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            self.fail(f"{wanted} expected, found {word}")

    def number(self):
        word = self.next()
        try:
            return int(word)
        except ValueError:
            self.fail(f"a number expected, found {word}")

    def mark(self):
        """Place of the next word, for seek."""
        self.peek()
        if self.spliced:
            self.fail("a statement starts after a word given back from an earlier line")
        return self.line_start, self.index

    def seek(self, offset, index):
        self.handle.seek(offset)
        self.offset = offset
        self.line_number = None
        self.words, self.index, self.count = [], 0, 0
        self.fill()
        self.index = index

    def fail(self, text):
        where = f"line {self.line_number}" if self.line_number is not None else f"byte {self.line_start}"
        raise DefError(f"{self.path} {where}: {text}")


# SHAPES
def read_point(reader, previous):
    x, y = reader.next(), reader.next()
    try:
        x = previous[0] if x == "*" else int(x)
        y = previous[1] if y == "*" else int(y)
    except (TypeError, ValueError):
        reader.fail(f"bad point ( {x} {y} )")
    word = reader.next()
    extension = -1  # the default extension, so that points always compare
    if word != ")":
        try:
            extension = int(word)
        except ValueError:
            reader.fail(f"bad point ( {x} {y} {word}")
        reader.expect(")")
    return (x, y, extension)


def read_points(reader):
    points = []
    while reader.peek() == "(":
        reader.next()
        points.append(read_point(reader, points[-1] if points else None)[:2])
    return points


def box(points):
    (x1, y1), (x2, y2) = points
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def polygon(points):
    # The same outline from any corner and in either sense gives one key.
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[1:][::-1]
    return tuple(min(forward, backward))


def check_layer(reader, vias, layer):
    if layer not in vias.order:
        reader.fail(f"layer {layer} is not in the technology LEF")
    return layer


def add_via(add, reader, vias, name, place, orientation, array, mask):
    via_layers, _, _, definition = vias.get(name, reader)
    shape = ("via", name, definition, place[0], place[1], orientation, array, mask)
    for layer in via_layers:
        add(layer, shape)


def read_path(reader, add, vias, special):
    """One wiring statement up to the next + or ;, which it returns."""
    while True:
        layer = check_layer(reader, vias, reader.next())
        rule = style = shape_type = None
        if special:
            rule = reader.number()
            while reader.peek() == "+":
                reader.next()
                keyword = reader.next()
                if keyword == "SHAPE":
                    shape_type = reader.next()
                elif keyword == "STYLE":
                    style = reader.next()
                else:
                    reader.fail(f"+ {keyword} inside a special wire")
        while reader.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            keyword = reader.next()
            if keyword == "TAPER":
                rule = ("TAPER",)
            elif keyword == "TAPERRULE":
                rule = ("TAPERRULE", reader.next())
            else:
                style = reader.next()
        previous = mask = None
        points = shapes = 0
        while True:
            word = reader.next()
            if word == "(":
                point = read_point(reader, previous)
                if previous is not None:
                    add(layer, ("wire", min(previous, point), max(previous, point), rule, style, shape_type, mask))
                    shapes += 1
                previous, mask = point, None
                points += 1
            elif word == "MASK":
                mask = reader.next()
            elif word == "VIRTUAL":
                # A virtual point joins the wire without metal up to it.
                reader.expect("(")
                previous = read_point(reader, previous)
            elif previous is None:
                reader.fail(f"{word} before the first point of a wire on {layer}")
            elif word == "RECT":
                reader.expect("(")
                corners = [reader.number() for _ in range(4)]
                reader.expect(")")
                x, y = previous[:2]
                rect = box([(x + corners[0], y + corners[1]), (x + corners[2], y + corners[3])])
                add(layer, ("rect",) + rect + (mask,))
                shapes += 1
                mask = None
            elif word in ("NEW", "+", ";"):
                if points == 1 and not shapes:
                    add(layer, ("wire", previous, previous, rule, style, shape_type, mask))
                if word != "NEW":
                    return word
                break
            else:
                orientation = reader.next() if reader.peek() in ORIENTATIONS else None
                array = None
                if special and reader.peek() == "DO":
                    reader.next()
                    columns = reader.number()
                    reader.expect("BY")
                    rows = reader.number()
                    reader.expect("STEP")
                    array = (columns, rows, reader.number(), reader.number())
                add_via(add, reader, vias, word, previous, orientation, array, mask)
                shapes += 1
                mask = None
                _, bottom, top, _ = vias.get(word, reader)
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    reader.fail(f"via {word} does not reach {layer}")


def read_net(reader, add, vias, special):
    reader.expect("-")
    name = reader.next()
    word = reader.next()
    while word not in ("+", ";"):
        if word == "(":
            while reader.next() != ")":
                if reader.peek() == ";":
                    reader.fail(f"net {name}: a connection without its )")
        elif word != "MUSTJOIN":
            reader.fail(f"net {name}: {word} among its connections")
        word = reader.next()

    # Regular wires take their width from the net's rule, which may stand after the wiring.
    shapes = []
    collect = add if special else (lambda layer, shape: shapes.append((layer, shape)))
    net_rule = "default"
    shape_type = mask = None
    while word != ";":
        if word != "+":
            reader.fail(f"net {name}: {word} where + or ; was expected")
        keyword = reader.next()
        if keyword in WIRING:
            if keyword == "SHIELD":
                reader.next()
            if reader.peek() == "+":
                word = reader.next()
                continue
            word = read_path(reader, collect, vias, special)
            continue
        elif keyword in NET_VALUES:
            value = reader.next()
            if keyword == "NONDEFAULTRULE":
                net_rule = value
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while reader.peek() not in ("+", ";"):
                reader.next()
        elif special and keyword == "SHAPE":
            shape_type = reader.next()
        elif special and keyword == "MASK":
            mask = reader.next()
        elif special and keyword in ("RECT", "POLYGON"):
            layer = check_layer(reader, vias, reader.next())
            shape_mask = mask
            if reader.peek() == "+":
                reader.next()
                if reader.peek() == "MASK":
                    reader.next()
                    shape_mask = reader.next()
                else:
                    reader.unread(["+"])
            points = read_points(reader)
            if keyword == "RECT" and len(points) == 2:
                add(layer, ("rect",) + box(points) + (shape_type, shape_mask))
            elif keyword == "POLYGON" and len(points) >= 3:
                add(layer, ("polygon", polygon(points), shape_type, shape_mask))
            else:
                reader.fail(f"net {name}: + {keyword} with {len(points)} points")
        elif special and keyword == "VIA":
            via = reader.next()
            orientation = reader.next() if reader.peek() in ORIENTATIONS else None
            points = read_points(reader)
            if not points:
                reader.fail(f"net {name}: + VIA {via} without a point")
            for point in points:
                add_via(add, reader, vias, via, point, orientation, None, mask)
        else:
            reader.fail(f"net {name}: + {keyword} is not read")
        word = reader.next()

    for layer, shape in shapes:
        if shape[0] == "wire" and shape[3] is None:
            shape = shape[:3] + (net_rule,) + shape[4:]
        add(layer, shape)
    return name


def read_fill(reader, add, vias):
    reader.expect("-")
    kind = reader.next()
    name = reader.next()
    mask = opc = None
    while reader.peek() == "+":
        reader.next()
        keyword = reader.next()
        if keyword == "MASK":
            mask = reader.next()
        elif keyword == "OPC":
            opc = True
        else:
            reader.fail(f"fill: + {keyword} is not read")
    if kind == "LAYER":
        layer = check_layer(reader, vias, name)
        while reader.peek() in ("RECT", "POLYGON"):
            keyword = reader.next()
            points = read_points(reader)
            if keyword == "RECT" and len(points) == 2:
                add(layer, ("fill", box(points), mask, opc))
            elif keyword == "POLYGON" and len(points) >= 3:
                add(layer, ("fill", polygon(points), mask, opc))
            else:
                reader.fail(f"fill: {keyword} with {len(points)} points")
    elif kind == "VIA":
        for point in read_points(reader):
            add_via(add, reader, vias, name, point, None, ("fill", opc), mask)
    else:
        reader.fail(f"fill: {kind} is not read")
    reader.expect(";")


def read_fills(reader, add, vias):
    while reader.peek() == "-":
        read_fill(reader, add, vias)
    return "fill"


def skip_values(reader):
    while reader.peek() not in ("+", ";"):
        reader.next()


def read_component(reader, add, vias):
    reader.expect("-")
    name = reader.next()
    master = reader.next()
    place = (None,)
    word = reader.next()
    while word != ";":
        if word != "+":
            reader.fail(f"component {name}: {word} where + or ; was expected")
        keyword = reader.next()
        if keyword in ("PLACED", "FIXED", "COVER"):
            reader.expect("(")
            place = read_point(reader, None)[:2] + (reader.next(),)
        elif keyword in COMPONENT_KEYWORDS:
            skip_values(reader)
        else:
            reader.fail(f"component {name}: + {keyword} is not read")
        word = reader.next()
    add(CELLS, ("cell", master) + place)
    return name


def read_pin(reader, add, vias):
    reader.expect("-")
    name = reader.next()
    ports = [[[], None]]
    word = reader.next()
    while word != ";":
        if word != "+":
            reader.fail(f"pin {name}: {word} where + or ; was expected")
        keyword = reader.next()
        if keyword == "PORT":
            ports.append([[], None])
        elif keyword in ("LAYER", "POLYGON"):
            layer = check_layer(reader, vias, reader.next())
            details = []
            while reader.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                details.append((reader.next(), reader.next()))
            points = read_points(reader)
            if keyword == "LAYER" and len(points) == 2:
                ports[-1][0].append((layer, ("pin", name, box(points), tuple(details))))
            elif keyword == "POLYGON" and len(points) >= 3:
                ports[-1][0].append((layer, ("pin", name, polygon(points), tuple(details))))
            else:
                reader.fail(f"pin {name}: + {keyword} with {len(points)} points")
        elif keyword == "VIA":
            via = reader.next()
            details = (reader.next(), reader.next()) if reader.peek() == "MASK" else None
            points = read_points(reader)
            if len(points) != 1:
                reader.fail(f"pin {name}: + VIA {via} with {len(points)} points")
            for layer in vias.get(via, reader)[0]:
                ports[-1][0].append((layer, ("pin via", name, via, points[0], details)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            reader.expect("(")
            ports[-1][1] = read_point(reader, None)[:2] + (reader.next(),)
        elif keyword in PIN_KEYWORDS or keyword.startswith("ANTENNA"):
            skip_values(reader)
        else:
            reader.fail(f"pin {name}: + {keyword} is not read")
        word = reader.next()
    for shapes, place in ports:
        for layer, shape in shapes:
            add(layer, shape + (place,))
    return name


def read_via_definition(reader, vias):
    reader.expect("-")
    name = reader.next()
    words = []
    via_layers = set()
    word = reader.next()
    while word != ";":
        words.append(word)
        if word == "LAYERS":
            for _ in range(3):
                layer = reader.next()
                words.append(layer)
                via_layers.add(check_layer(reader, vias, layer))
        elif word in ("RECT", "POLYGON") and words[-2:-1] == ["+"]:
            layer = reader.next()
            words.append(layer)
            via_layers.add(check_layer(reader, vias, layer))
        word = reader.next()
    if not via_layers:
        reader.fail(f"via {name}: no layers")
    try:
        vias.add(name, via_layers, tuple(words))
    except DefError as error:
        reader.fail(str(error))


READERS = {"COMPONENTS": read_component, "PINS": read_pin, "FILLS": read_fills,
           "SPECIALNETS": lambda reader, add, vias: read_net(reader, add, vias, True),
           "NETS": lambda reader, add, vias: read_net(reader, add, vias, False)}


# WHOLE DEF
MASK = (1 << 64) - 1


class Layout:
    """A DEF read once for the shape count of each layer, each item's digest and its place in the file.

    An item's digest is the sum of its shapes' hashes, so the order of statements does not count.
    The place is packed as the byte offset of its line times 4096 plus its token's index there,
    so that a file of half a million items stays within memory.
    """

    def __init__(self, path, tech):
        self.path = path
        self.vias = Vias(tech)
        self.units = None
        self.totals = collections.Counter()
        self.items = {section: {} for section in SECTIONS}

    def keep(self, section, name, digest, mark, reader):
        if name in self.items[section]:
            reader.fail(f"{section}: {name} appears twice")
        self.items[section][name] = (digest, mark)

    def read(self, record):
        try:
            self.parse(record)
        except OSError as error:
            raise DefError(f"{self.path}: {error.strerror}")

    def parse(self, record):
        reader = Reader(self.path)
        digest = 0
        totals = self.totals
        nets = 0

        def tally(layer, shape):
            nonlocal digest
            totals[layer] += 1
            digest += hash((layer, shape))

        def place():
            line_start, index = reader.mark()
            if index >= 4096:
                reader.fail("a statement starts past the 4096th word of its line")
            return line_start * 4096 + index

        while True:
            word = reader.next()
            if word == "END":
                reader.expect("DESIGN")
                break
            if word == "UNITS":
                reader.expect("DISTANCE")
                reader.expect("MICRONS")
                self.units = reader.number()
                reader.expect(";")
            elif word == "VIAS" or word in SECTIONS:
                declared = reader.number()
                reader.expect(";")
                found = 0
                fill_mark = None
                while reader.peek() != "END":
                    if word == "VIAS":
                        read_via_definition(reader, self.vias)
                    elif word == "FILLS":
                        # Fills have no names, so the whole section is one item.
                        if fill_mark is None:
                            digest, fill_mark = 0, place()
                        read_fill(reader, tally, self.vias)
                    else:
                        mark = place()
                        digest = 0
                        name = READERS[word](reader, tally, self.vias)
                        record(word, name, digest & MASK, mark, reader)
                    found += 1
                reader.expect("END")
                reader.expect(word)
                if fill_mark is not None:
                    record(word, "fill", digest & MASK, fill_mark, reader)
                if found != declared:
                    reader.fail(f"{word} declares {declared} statements and holds {found}")
                if word == "NETS":
                    nets = found
            elif word in SKIPPED or word == "PROPERTYDEFINITIONS":
                while not (reader.next() == "END" and reader.peek() == word):
                    pass
                reader.next()
            elif word == "BEGINEXT":
                while reader.next() != "ENDEXT":
                    pass
            else:
                while reader.next() != ";":
                    pass
        reader.handle.close()
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if not nets:
            raise DefError(f"{self.path}: no NETS or an empty NETS section")

    def shapes(self, section, mark):
        found = collections.defaultdict(collections.Counter)
        if mark is None:
            return found
        reader = Reader(self.path)
        reader.seek(mark // 4096, mark % 4096)

        def collect(layer, shape):
            found[layer][shape] += 1

        if section == "FILLS":
            read_fills(reader, collect, self.vias)
        else:
            READERS[section](reader, collect, self.vias)
        reader.handle.close()
        return found


def label(section, name):
    return {"SPECIALNETS": f"{name} (special)", "PINS": f"pin {name}", "FILLS": "fill"}.get(section, name)


def main():
    parser = argparse.ArgumentParser(description="List the layers whose wires or vias differ between two DEFs.")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--hold", nargs="+", default=[], metavar="LAYER", help="fail if one of these layers changed")
    parser.add_argument("--expect", nargs="+", metavar="LAYER", help="fail unless exactly these layers changed")
    parser.add_argument("--report", help="write the printed text to this file too")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status):
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    # Differences are found while the final DEF is read, so only the start's items are held.
    differences = []

    def compare(section, name, digest, mark, reader):
        before = start.items[section].pop(name, None)
        if before is None or before[0] != digest:
            differences.append((section, name, before and before[1], mark))

    try:
        tech = read_tech(args.tech_lef)
        start = Layout(args.start_def, tech)
        start.read(start.keep)
        final = Layout(args.final_def, tech)
        final.read(compare)
    except (DefError, OSError) as error:
        say(f"FAIL {error}")
        say("def layers: FAIL")
        return finish(2)
    order = [CELLS] + tech[0]
    for layer in args.hold + (args.expect or []):
        if layer not in order:
            say(f"FAIL layer {layer} is not in the technology LEF")
            say("def layers: FAIL")
            return finish(2)
    if start.units != final.units:
        say(f"FAIL the start DEF has {start.units} units a micron, the final DEF {final.units}")
        say("def layers: FAIL")
        return finish(2)

    # NET BY NET
    for section, items in start.items.items():
        differences.extend((section, name, before[1], None) for name, before in items.items())
    added, removed = collections.Counter(), collections.Counter()
    changed_items = collections.defaultdict(list)
    try:
        for section, name, start_mark, final_mark in sorted(differences, key=lambda item: item[:2]):
            old, new = start.shapes(section, start_mark), final.shapes(section, final_mark)
            for layer in set(old) | set(new):
                plus = sum((new[layer] - old[layer]).values())
                minus = sum((old[layer] - new[layer]).values())
                added[layer] += plus
                removed[layer] += minus
                if plus or minus:
                    changed_items[layer].append(label(section, name))
    except (DefError, OSError) as error:
        say(f"FAIL {error}")
        say("def layers: FAIL")
        return finish(2)

    # TABLE
    say(f"start {args.start_def}")
    say(f"final {args.final_def}")
    say(f"{'layer':8} {'start':>10} {'final':>10} {'added':>8} {'removed':>8}  changed")
    shown = [layer for layer in order
             if start.totals[layer] or final.totals[layer] or layer in args.hold or layer in (args.expect or [])]
    for layer in shown:
        say(f"{layer:8} {start.totals[layer]:10d} {final.totals[layer]:10d} {added[layer]:8d} {removed[layer]:8d}"
            f"  {'yes' if changed_items[layer] else 'no'}")
    changed = [layer for layer in order if changed_items[layer]]
    for layer in changed:
        names = changed_items[layer]
        more = f" and {len(names) - NETS_LISTED} more" if len(names) > NETS_LISTED else ""
        say(f"{layer}: {len(names)} changed, {' '.join(names[:NETS_LISTED])}{more}")
    say(f"changed layers: {' '.join(changed) if changed else 'none'}")

    # HELD AND EXPECTED LAYERS
    faults = []
    held = [layer for layer in args.hold if layer in changed]
    if held:
        faults.append(f"held layers changed: {' '.join(held)}")
    if args.expect is not None and set(args.expect) != set(changed):
        wanted = [layer for layer in order if layer in args.expect]
        faults.append(f"changed layers are {' '.join(changed) or 'none'}, expected {' '.join(wanted)}")
    for text in faults:
        say(f"FAIL {text}")
    say(f"def layers: {'FAIL' if faults else 'PASS'}")
    return finish(1 if faults else 0)


if __name__ == "__main__":
    sys.exit(main())
