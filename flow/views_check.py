#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys

DESIGN = "fpe_top"
CLOCK = "core_clk"
PERIOD = 678.0
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
# scan_en is held low by case analysis in the functional SDC, so the model gives it no arc.
UNTIMED_INPUTS = {"scan_en"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = tuple(f"M{index}" for index in range(1, 8))
# Reading the model's tables between their points leaves the model within 0.6 ps of flat timing
# at both corners. 3 ps covers that and the 0.01 ps rounding of both files, and stays far below
# a clock port's driving cell counted into every arc (25 ps) or a stale layout.
TOLERANCE = 3.0
MISMATCHES_LISTED = 10


def read_pins(path):
    order = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                order.append((words[0], words[1]))
    return order


# DEF
# The die, and the count of signal wires and vias on the supply layers, which the LEF leaves open.
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or not area or start < 0 or end < 0:
        raise ValueError(f"{path}: no UNITS, DIEAREA or NETS section")
    x0, y0, x1, y1 = (float(value) / float(units.group(1)) for value in area.groups())
    layers = "|".join(SUPPLY_LAYERS)
    upper = re.findall(rf"\b(?:ROUTED|NEW|FIXED|COVER)\s+(?:{layers})\s|\bVIA(?:78|89)\b", text[start:end])
    return (x1 - x0, y1 - y0), len(upper)


def read_lef(path):
    macro = {"pins": {}, "size": None, "name": None, "obstructions": {}}
    pin = None
    layer = None
    obstructions = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                obstructions = True
                pin = None
            elif obstructions and words == ["END"]:
                obstructions = False
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = (layer, *map(float, words[1:5]))
                if obstructions:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["rects"].append(rect)
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macro


# LIBERTY
# A small reader of groups, simple attributes and complex attributes, enough for one model cell.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        yield string[1:-1] if string else (symbol or word)


def parse_group(stream):
    group = {"attrs": {}, "groups": []}
    for token in stream:
        if token == "}":
            return group
        name = token
        following = next(stream)
        if following == ":":
            value = next(stream)
            group["attrs"][name] = value
            if next(stream) != ";":
                raise ValueError(f"missing ; after {name}")
        elif following == "(":
            args = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    args.append(token)
            after = next(stream)
            if after == "{":
                child = parse_group(stream)
                child["type"] = name
                child["args"] = args
                group["groups"].append(child)
            else:
                group["attrs"][name] = args
        else:
            raise ValueError(f"unexpected {following} after {name}")
    return group


def read_liberty(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    top = parse_group(stream)
    return top["groups"][0]


def numbers(group, names):
    found = []
    for table in group["groups"]:
        if table["type"] in names:
            for row in table["attrs"].get("values", []):
                found.extend(float(value) for value in row.split(","))
    return found


def model_pins(library):
    cell = next(group for group in library["groups"] if group["type"] == "cell")
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["args"][0]] = group
        elif group["type"] == "bus":
            for member in group["groups"]:
                if member["type"] == "pin":
                    pins[member["args"][0]] = member
    return cell, pins


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    if not axis[0] - 1e-6 <= point <= axis[-1] + 1e-6:
        raise ValueError(f"{point} lies outside the table's {axis[0]} to {axis[-1]}")
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, point):
    # point maps each template variable to its value, for example the clock pin's transition.
    template = templates.get(table["args"][0], {"attrs": {}})
    axes = []
    for index in ("1", "2"):
        variable = template["attrs"].get(f"variable_{index}")
        if variable is None:
            break
        source = table["attrs"].get(f"index_{index}") or template["attrs"].get(f"index_{index}")
        axes.append(([float(value) for value in source[0].split(",")], point[variable]))
    rows = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"]]
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def summarize(path, faults):
    library = read_liberty(path)
    cell, pins = model_pins(library)
    if cell["args"][0] != DESIGN:
        faults.append(f"{path}: cell {cell['args'][0]}, not {DESIGN}")
    if library["attrs"].get("time_unit") != "1ps":
        faults.append(f"{path}: time unit {library['attrs'].get('time_unit')}")
    if library["attrs"].get("capacitive_load_unit") != ["1", "fF"]:
        faults.append(f"{path}: capacitance unit {library['attrs'].get('capacitive_load_unit')}")
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    result = {"pins": pins, "templates": templates, "arcs": {}, "clock_to_out": {}, "setup": {}, "hold": {},
              "insertion": [], "period": [], "clock_capacitance": None}
    for name, pin in pins.items():
        arcs = {}
        for timing in pin["groups"]:
            if timing["type"] == "timing":
                arcs.setdefault(timing["attrs"].get("timing_type"), []).append(timing)
        result["arcs"][name] = arcs
        direction = pin["attrs"].get("direction")
        if name == CLOCK:
            result["clock_capacitance"] = pin["attrs"].get("capacitance")
            for timing in arcs.get("max_clock_tree_path", []) + arcs.get("min_clock_tree_path", []):
                result["insertion"] += numbers(timing, {"cell_rise", "cell_fall"})
            for timing in arcs.get("minimum_period", []):
                result["period"] += numbers(timing, {"rise_constraint", "fall_constraint"})
            continue
        if direction == "output":
            delays = [value for timing in arcs.get("rising_edge", [])
                      if timing["attrs"].get("related_pin") == CLOCK
                      for value in numbers(timing, {"cell_rise", "cell_fall"})]
            if delays:
                result["clock_to_out"][name] = min(delays)
            else:
                faults.append(f"{path}: output {name} has no clock-to-out arc")
        elif direction == "input" and name not in UNTIMED_INPUTS:
            for check, kind in (("setup", "setup_rising"), ("hold", "hold_rising")):
                values = [value for timing in arcs.get(kind, [])
                          if timing["attrs"].get("related_pin") == CLOCK
                          for value in numbers(timing, {"rise_constraint", "fall_constraint"})]
                if values:
                    result[check][name] = max(values)
                else:
                    faults.append(f"{path}: input {name} has no {check} arc")
    if result["clock_capacitance"] is None:
        faults.append(f"{path}: the clock pin {CLOCK} has no capacitance")
    return result


def arc_values(model, name, kind, point):
    # The rise and fall tables of every arc of the kind, each read at the point.
    names = {"setup_rising": {"rise_constraint", "fall_constraint"}, "hold_rising": {"rise_constraint", "fall_constraint"},
             "rising_edge": {"cell_rise", "cell_fall"}}[kind]
    values = [lookup(table, model["templates"], point)
              for timing in model["arcs"].get(name, {}).get(kind, [])
              if timing["attrs"].get("related_pin") == CLOCK
              for table in timing["groups"] if table["type"] in names]
    if not values:
        raise ValueError(f"{name} has no {kind} arc")
    return values


def model_value(model, name, kind, point):
    # The worst of the rise and fall tables of every arc of the kind, read at the flat run's point.
    return max(arc_values(model, name, kind, point))


# FLAT TIMING
# One line a port from the corner's session; any other line is a fault.
FLAT_CLOCK = re.compile(r"clock (\S+) period (-?[\d.]+) slew ([\d.]+)$")
FLAT_INPUT = re.compile(r"input (\S+) (?:setup (-?[\d.]+) slew ([\d.]+) to (\S+)|untimed)$")
FLAT_OUTPUT = re.compile(r"output (\S+) (?:clock_to_output (-?[\d.]+) load ([\d.]+) from (\S+)|untimed)$")


def read_flat(path, faults):
    flat = {"clock": None, "input": {}, "output": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            clock, port_in, port_out = FLAT_CLOCK.match(line), FLAT_INPUT.match(line), FLAT_OUTPUT.match(line)
            if clock and flat["clock"] is None:
                flat["clock"] = (clock.group(1), float(clock.group(2)), float(clock.group(3)))
            elif port_in or port_out:
                match = port_in or port_out
                kind = "input" if port_in else "output"
                name, value, condition, path_end = match.groups()
                if name in flat[kind]:
                    faults.append(f"{path}:{number}: {name} listed twice")
                flat[kind][name] = None if value is None else (float(value), float(condition), path_end)
            else:
                faults.append(f"{path}:{number}: unparsed line: {line}")
    if flat["clock"] is None:
        faults.append(f"{path}: no clock line")
    return flat


def late_cell_derate(path):
    # The late derate that a top applies to the model's arcs, which are cell delays there.
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set_timing_derate"] and "-late" in words and "[" not in line \
                    and ("-cell_delay" in words or not {"-net_delay", "-cell_check"} & set(words)):
                return float(next(word for word in words[1:] if re.fullmatch(r"[\d.]+", word)))
    raise ValueError(f"{path}: no late cell derate")


def compare_timing(corner, model, flat, derate, names, faults):
    differences = {"setup": [], "clock-to-output": []}
    if flat["clock"] is None:
        return differences
    clock, period, clock_slew = flat["clock"]
    if clock != CLOCK or abs(period - PERIOD) > 0.005:
        faults.append(f"flat {corner}: clock {clock} at {period} ps, not {CLOCK} at {PERIOD:.0f} ps")
    directions = {name: model["pins"][name]["attrs"].get("direction") for name in names if name in model["pins"]}
    for name in names:
        if name == CLOCK or name not in directions:
            continue
        kind = directions[name]
        if name not in flat.get(kind, {}):
            faults.append(f"flat {corner}: {kind} {name} is missing")
            continue
        entry = flat[kind][name]
        if entry is None:
            if name not in UNTIMED_INPUTS:
                faults.append(f"flat {corner}: {kind} {name} has no timed path")
            continue
        if name in UNTIMED_INPUTS:
            faults.append(f"flat {corner}: {name} is timed, though the mode holds it")
            continue
        value, condition, path_end = entry
        try:
            if kind == "input":
                if "/" not in path_end:
                    faults.append(f"flat {corner}: input {name} reaches port {path_end} through no register")
                    continue
                expected = model_value(model, name, "setup_rising", {"related_pin_transition": clock_slew,
                                                                      "constrained_pin_transition": condition})
                label = "setup"
            else:
                # The table's load is the whole net: the port's own wire, which the model gives as
                # the pin's capacitance, and the load outside.
                total = condition + float(model["pins"][name]["attrs"].get("capacitance", 0.0))
                nominal = model_value(model, name, "rising_edge", {"input_net_transition": clock_slew,
                                                                    "total_output_net_capacitance": total})
                expected = nominal * derate
                label = "clock-to-output"
        except (ValueError, KeyError) as error:
            faults.append(f"lib {corner}: {kind} {name}: {error}")
            continue
        differences[label].append((expected - value, name, expected, value))
    for label, found in differences.items():
        outside = [item for item in found if abs(item[0]) > TOLERANCE]
        for difference, name, expected, value in outside[:MISMATCHES_LISTED]:
            faults.append(f"lib {corner}: {label} of {name} is {expected:.2f} ps in the model and {value:.2f} ps"
                          f" in flat timing ({difference:+.2f} ps, tolerance {TOLERANCE:.0f} ps)")
        if len(outside) > MISMATCHES_LISTED:
            faults.append(f"lib {corner}: {len(outside) - MISMATCHES_LISTED} more ports outside the tolerance on {label}")
    for kind in ("input", "output"):
        for name in sorted(set(flat[kind]) - set(names)):
            faults.append(f"flat {corner}: {kind} {name} is no port of the pin order")
    return differences


# OTHER VIEWS
def read_spef_header(path):
    header = {"design": None, "ports": {}, "nets": 0}
    in_ports = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                header["design"] = words[1].strip('"')
            elif words[0] == "*PORTS":
                in_ports = True
            elif words[0] == "*D_NET":
                header["nets"] = 1
                break
            elif in_ports and words[0].startswith("*"):
                in_ports = False
            elif in_ports and len(words) >= 2:
                header["ports"][words[0]] = words[1]
    return header


def read_netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def sdc_ports(path):
    with open(path) as handle:
        text = handle.read()
    named = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        named.update(group.split())
    clock = re.search(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", text, re.M)
    sourced = re.search(r"^\s*source\b", text, re.M)
    return named, clock, sourced


def gds_has_cell(path, name):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[2:4] != b"\x00\x02":
        raise ValueError(f"{path}: no GDSII header")
    # A STRNAME record: its length, type 0x0606, and the name padded to an even length
    text = name.encode() + b"\x00" * (len(name) % 2)
    return struct.pack(">HH", 4 + len(text), 0x0606) + text in data


def guarded(faults, label, function, *arguments):
    try:
        return function(*arguments)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        faults.append(f"{label}: {error.__class__.__name__}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the DEF, the pin order and flat timing.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--times", nargs="*", default=[])
    arguments = parser.parse_args()

    faults = []
    lines = []
    order = read_pins(arguments.pins)
    names = [name for name, _ in order]
    views = arguments.views

    # ABSTRACT
    lef = guarded(faults, "LEF", read_lef, f"{views}/{DESIGN}.lef")
    layout = guarded(faults, "DEF", read_def, arguments.def_file)
    if lef and layout:
        die, upper_wires = layout
        if lef["name"] != DESIGN:
            faults.append(f"LEF macro {lef['name']}, not {DESIGN}")
        if not lef["size"] or any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], die)):
            faults.append(f"LEF size {lef['size']} against the DEF's die {die}")
        signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
        if set(signals) != set(names):
            faults.append(f"LEF signal pins differ from the pin order: missing {sorted(set(names) - set(signals))[:5]},"
                          f" extra {sorted(set(signals) - set(names))[:5]}")
        south = 0
        centres = []
        for name, layer in order:
            rects = signals.get(name, {}).get("rects", [])
            if any(rect[0] == layer and rect[2] == 0.0 for rect in rects):
                south += 1
                centres.append((rects[0][1] + rects[0][3]) / 2)
            else:
                faults.append(f"LEF pin {name} is not on {layer} at the south edge")
        if centres != sorted(centres) or len(set(centres)) != len(centres):
            faults.append("LEF pins do not run west to east in the order of the pin file")

        # Supplies on both mesh layers, which carry nothing else, so no obstruction covers them
        supply_text = []
        for name, use in SUPPLIES.items():
            pin = lef["pins"].get(name, {})
            if pin.get("use") != use:
                faults.append(f"LEF supply pin {name} is missing or not {use}")
            counts = {layer: sum(rect[0] == layer for rect in pin.get("rects", [])) for layer in SUPPLY_LAYERS}
            for layer, count in counts.items():
                if count == 0:
                    faults.append(f"LEF supply pin {name} has no shape on {layer}")
            others = sorted({rect[0] for rect in pin.get("rects", [])} - set(SUPPLY_LAYERS))
            if others:
                faults.append(f"LEF supply pin {name} has shapes on {others}")
            supply_text.append(f"{name} " + " and ".join(f"{count} shapes on {layer}" for layer, count in counts.items()))
        if upper_wires:
            faults.append(f"DEF has {upper_wires} signal wires or vias on {' and '.join(SUPPLY_LAYERS)}")
        for layer in BLOCKED_LAYERS:
            covered = any(abs(rect[1]) < 0.0005 and abs(rect[2]) < 0.0005 and abs(rect[3] - die[0]) < 0.0005
                          and abs(rect[4] - die[1]) < 0.0005 for rect in lef["obstructions"].get(layer, []))
            if not covered:
                faults.append(f"LEF obstruction on {layer} does not cover the die")
        for layer in SUPPLY_LAYERS:
            if layer in lef["obstructions"]:
                faults.append(f"LEF has obstructions on {layer}, over the supply pins")
        lines.append(f"lef   size {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um (DEF die {die[0]:.3f} x {die[1]:.3f}),"
                     f" {len(signals)} signal pins, {south} on the south edge in pin order")
        lines.append(f"lef   supply pins {', '.join(supply_text)}; obstructions on"
                     f" {' '.join(layer for layer in lef['obstructions'] if layer.startswith('M'))}")

    # TIMING MODELS
    models = {}
    for corner in CORNERS:
        path = f"{views}/{DESIGN}_{corner}.lib"
        model = guarded(faults, f"lib {corner}", summarize, path, faults)
        if not model:
            continue
        models[corner] = model
        if set(model["pins"]) != set(names):
            faults.append(f"{path}: ports differ from the pin order")
        for name, pin in model["pins"].items():
            lef_direction = (lef or {}).get("pins", {}).get(name, {}).get("direction") or ""
            if pin["attrs"].get("direction") != lef_direction.lower():
                faults.append(f"{path}: {name} is {pin['attrs'].get('direction')}, {lef_direction.lower()} in the LEF")
        clock_to_out = list(model["clock_to_out"].values()) or [0.0]
        setup = list(model["setup"].values()) or [0.0]
        hold = list(model["hold"].values()) or [0.0]
        for label, values, low, high in (("clock-to-out", clock_to_out, 0.0, PERIOD),
                                         ("setup", setup, -PERIOD, PERIOD),
                                         ("hold", hold, -PERIOD, PERIOD)):
            if not all(low < value < high for value in values):
                faults.append(f"{path}: {label} outside {low:.0f} to {high:.0f} ps")
        insertion = model["insertion"] or [0.0]
        if not model["period"] or not 0.0 < max(model["period"]) <= PERIOD:
            faults.append(f"{path}: minimum period {model['period']} is missing or above {PERIOD:.0f} ps")
        lines.append(f"lib {corner} {len(model['pins'])} ports, {len(model['setup'])} inputs with setup and"
                     f" {len(model['hold'])} with hold, {len(model['clock_to_out'])} outputs with clock-to-out;"
                     f" clock-to-out {min(clock_to_out):.1f} to {max(clock_to_out):.1f} ps, setup up to"
                     f" {max(setup):.1f} ps, hold up to {max(hold):.1f} ps, clock insertion"
                     f" {min(insertion):.1f} to {max(insertion):.1f} ps, minimum period"
                     f" {max(model['period'] or [0.0]):.1f} ps, clock pin {model['clock_capacitance']} fF")

    # SS AGAINST FF
    if len(models) == len(CORNERS):
        slower = [name for name, value in models["ss"]["clock_to_out"].items()
                  if value > models["ff"]["clock_to_out"].get(name, float("inf"))]
        if len(slower) != len(models["ss"]["clock_to_out"]):
            faults.append(f"clock-to-out at SS is not above FF on {len(models['ss']['clock_to_out']) - len(slower)} outputs")
        if max(models["ss"]["setup"].values() or [0.0]) <= max(models["ff"]["setup"].values() or [0.0]):
            faults.append("the worst setup at SS is not above that at FF")
        if max(models["ss"]["period"] or [0.0]) <= max(models["ff"]["period"] or [0.0]):
            faults.append("the minimum period at SS is not above that at FF")
        lines.append(f"ss against ff: clock-to-out slower at SS on {len(slower)} of {len(models['ss']['clock_to_out'])} outputs")

    # MODEL AGAINST FLAT TIMING
    # The model's clock-to-output arcs leave out the block's own late derate, since a top applies
    # its derate to them as to any cell arc. They are compared with flat timing after that derate.
    # Setup arcs are timing checks, which the top does not derate, so they carry it already.
    derate = guarded(faults, "model SDC", late_cell_derate, f"{views}/fpe_func_model.sdc")
    for corner, model in models.items():
        flat = guarded(faults, f"flat {corner}", read_flat, f"{views}/flat_{corner}.txt", faults)
        if not flat or derate is None:
            continue
        differences = compare_timing(corner, model, flat, derate, names, faults)
        for label, found in differences.items():
            if not found:
                faults.append(f"flat {corner}: no {label} compared")
                continue
            worst = max(found, key=lambda item: abs(item[0]))
            lines.append(f"flat {corner} {label}: {len(found)} ports, model minus flat {min(found)[0]:+.2f} to"
                         f" {max(found)[0]:+.2f} ps, worst {worst[1]} {worst[2]:.2f} against {worst[3]:.2f} ps"
                         + (f" (model times late derate {derate})" if label == "clock-to-output" else ""))

    # PARASITICS
    lef_directions = {name: pin.get("direction") for name, pin in (lef or {}).get("pins", {}).items()}
    for corner in CORNERS:
        header = guarded(faults, f"spef {corner}", read_spef_header, f"{views}/{DESIGN}_{corner}.spef")
        if not header:
            continue
        if header["design"] != DESIGN:
            faults.append(f"spef {corner}: design {header['design']}, not {DESIGN}")
        if set(header["ports"]) != set(names):
            faults.append(f"spef {corner}: ports differ from the pin order")
        wrong = [name for name, direction in header["ports"].items()
                 if {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}.get(direction) != lef_directions.get(name)]
        if wrong:
            faults.append(f"spef {corner}: directions differ from the LEF on {wrong[:5]}")
        if not header["nets"]:
            faults.append(f"spef {corner}: no nets")
        lines.append(f"spef {corner} design {header['design']}, {len(header['ports'])} ports")

    # NETLIST, CONSTRAINTS AND LAYOUT
    ports = guarded(faults, "netlist", read_netlist_ports, f"{views}/{DESIGN}.v")
    if ports is not None:
        wrong = [name for name in names if ports.get(name, "").upper() != lef_directions.get(name)]
        if set(ports) != set(names) or wrong:
            faults.append(f"netlist ports differ from the pin order or the LEF: {wrong[:5]}")
        lines.append(f"netlist {len(ports)} ports")
    for mode in MODES:
        found = guarded(faults, f"sdc {mode}", sdc_ports, f"{views}/fpe_{mode}.sdc")
        if not found:
            continue
        named, clock, sourced = found
        if set(named) != set(names):
            faults.append(f"sdc {mode}: names {len(named)} ports, not those of the pin order")
        if not clock or clock.group(1) != CLOCK or clock.group(3) != CLOCK:
            faults.append(f"sdc {mode}: no clock {CLOCK} on its port")
        elif mode == "func" and abs(float(clock.group(2)) - PERIOD) > 0.005:
            faults.append(f"sdc {mode}: period {clock.group(2)}, not {PERIOD:.0f} ps")
        if sourced:
            faults.append(f"sdc {mode}: sources another file")
        lines.append(f"sdc {mode} {len(named)} ports, period {clock.group(2) if clock else 'none'} ps")
    found = guarded(faults, "gds", gds_has_cell, f"{views}/{DESIGN}.gds", DESIGN)
    if found is False:
        faults.append(f"gds: no cell {DESIGN}")
    elif found:
        lines.append(f"gds {os.path.getsize(f'{views}/{DESIGN}.gds') / 1e6:.1f} MB with cell {DESIGN}")

    for path in arguments.times:
        with open(path) as handle:
            lines.extend("time  " + line.rstrip() for line in handle if line.strip())

    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    print("views pass" if not faults else f"views fail: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
