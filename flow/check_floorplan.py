#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION = 0.62
# The outline was frozen with the RTL at 62.01% for that netlist. A later netlist, spare cells
# included, may fill the frozen die to 0.8 point over the target: the routed design of release 1.9
# reads 65.15% for 62.47% here, so 62.8% leaves about 1.5 points to the routed bound of 67% below.
NETLIST_BOUND = 0.628
# Placement adds taps (about 1.5 points) and the buffers and upsizing of timing repair (up to 5%
# of the cell area, about 2.5 points), so a placed design may read up to 5 points over the target
# and never under it. The routed design adds the
# clock tree and hold buffers (about 2.7 points) and is held to the same bound, with its fill and
# decap cells left out of the count.
PLACED_ALLOWANCE = 0.05
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO = 2.0
CHANNEL = 8.0
PIN_LAYERS = {"M4", "M6"}
# A pin must be as deep as the layer's second legal width, so that a via lands on its track inside the die.
PIN_DEPTH = {"M4": 0.12, "M6": 0.16}
TOP_SIGNAL_LAYER = 7
MACRO_ORIENTATIONS = {"N", "FN"}  # R0 and MY
SEED_MASTER = "fakeram7_256x32"
LANES = 8
# A lane spread evenly over its slot has its centre half the slot width (36.4 um) and the halo
# (2 um) in front of its COV bank's pin edge, and at most 14 um below the bank's centre. The bound
# adds one bank pitch (23.6 um) to the first two, so a lane fails once it reaches a neighbour's rows.
LANE_BOUND = 62.0
FILL_MASTERS = ("FILLER", "DECAP")
USE_FIELDS = {"form_of", "set", "vt", "distance_um"}


def read_lef_cells(paths):
    """Size of each master, and the direction of each of its signal pins."""
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, pin = words[1], None
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[name].pop(pin, None)
                    pin = None
    return sizes, pins


def read_plan(path):
    plan = {"vt": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "kinds":
                plan["kinds"] = words[1:]
            elif words[0] == "vt":
                plan["vt"][words[1]] = words[2]
            else:
                plan[words[0]] = float(words[1])
    return plan


def read_listing(path):
    cells, nets = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "cell" and len(words) == 8:
                cells[words[1]] = {"master": words[2], "status": words[6], "dont_touch": words[7] == "1"}
            elif words and words[0] == "net" and len(words) == 4:
                nets[words[1]] = {"dont_touch": words[2] == "1", "pins": int(words[3])}
            elif words and not words[0].startswith("#"):
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    return cells, nets


def read_used(path):
    """The use lines of a spare mapping, the cells that its connect lines wire, and unread lines."""
    uses, connected, unread = [], set(), []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path} line {number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "use":
                fields = dict(zip(words[2::2], words[3::2]))
                try:
                    float(fields.get("distance_um", 0))
                    readable = len(words) >= 2 and len(words) % 2 == 0 and set(fields) <= USE_FIELDS
                except ValueError:
                    readable = False
                if readable:
                    uses.append((words[1], fields, where))
                else:
                    unread.append(f"{where}: unparsed use line {line.strip()!r}")
            elif words[0] == "connect" and len(words) == 4:
                connected.add(words[1])
            elif words[0] not in ("endpoint", "tap", "summary"):
                unread.append(f"{where}: unparsed line {line.strip()!r}")
    return uses, connected, unread


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and words[:1] == ["END"]:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"M\d+", words[1]):
                    vias[name].add(words[1])
    return vias


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
    xs = [float(x) / units for x, _ in corners]
    ys = [float(y) / units for _, y in corners]
    die = [min(xs), min(ys), max(xs), max(ys)]

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for statement in statements(section):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orientation))

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for statement in statements(section.group(1) if section else ""):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        match = re.match(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement, re.S)
        if match:
            name, layer, x1, y1, x2, y2, x, y = match.groups()
            x, y = float(x) / units, float(y) / units
            pins[name.replace("\\", "")] = (layer, x + float(x1) / units, y + float(y1) / units, x + float(x2) / units, y + float(y2) / units)
        else:
            pins[statement.split()[1].replace("\\", "")] = None

    vias = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for statement in statements(section.group(1) if section else ""):
        vias[statement.split()[1]] = set(re.findall(r"\b(M\d+)\b", statement))

    wired_layers = set()
    used_vias = set()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    spare_nets = {}
    for statement in statements(section.group(1) if section else ""):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-" and words[1].startswith("spare_"):
            spare_nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        else:
            for inst, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
                spare_nets.setdefault(words[1], []).append((inst, pin))
    if section:
        wired_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
        used_vias = set(re.findall(r"\)\s+([A-Za-z]\w*)", section.group(1)))
    return die, len(corners), components, pins, wired_layers, vias, used_vias, spare_nets


def overlap(low1, high1, low2, high2):
    return min(high1, high2) - max(low1, low2)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--pins", default="flow/fpe.pins")
    parser.add_argument("--settings", default="flow/wires.tcl")
    parser.add_argument("--size-report", help="floorplan_size.txt of the floorplan stage")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--routed", action="store_true", help="the DEF must hold signal wires")
    parser.add_argument("--targets", help="write one line a target to this file")
    parser.add_argument("--spares", help="the spare listing of the same database (flow/spares_list.tcl)")
    parser.add_argument("--plan", default="flow/spares.plan")
    parser.add_argument("--spares-start", help="the spare listing of the placed database, which the later stages must keep")
    parser.add_argument("--spares-used", help="the spare mapping of a metal-only change, whose used spares may be wired")
    args = parser.parse_args()

    faults = []

    def fault(group, text):
        faults.append((group, text))

    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef"))
    sizes, lef_pins = read_lef_cells(lefs)
    die, die_points, components, pins, wired_layers, def_vias, used_vias, spare_nets = read_def(args.def_file)
    vias = read_lef_vias(lefs)
    vias.update(def_vias)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    # Width over height, so an aspect of 1.6 puts the long edge south.
    aspect = die_width / die_height
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f}")
    if die_points != 2:
        fault("outline", f"the die is a polygon of {die_points} points, not a rectangle")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fault("outline", f"aspect ratio {aspect:.4f}, not {ASPECT}")

    # UTILIZATION
    macros = []
    cells = []
    fill = []
    for name, master, x, y, orientation in components:
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros.append((name, master, x, y, x + width, y + height, orientation))
        elif master.startswith(FILL_MASTERS):
            fill.append((name, x, y, x + width, y + height))
        else:
            cells.append((name, x, y, x + width, y + height))
    macro_area = sum((m[4] - m[2]) * (m[5] - m[3]) for m in macros)
    cell_area = sum((c[3] - c[1]) * (c[4] - c[2]) for c in cells)
    placed = (macro_area + cell_area) / (die_width * die_height)
    print(f"utilization {placed:.4f} ({len(cells)} cells {cell_area:.0f} um2, {len(macros)} macros {macro_area:.0f} um2,"
          f" {len(fill)} fill and decap cells left out)")
    if cells and not UTILIZATION - 0.005 <= placed <= UTILIZATION + PLACED_ALLOWANCE:
        fault("cell_utilization", f"utilization {placed:.4f} outside {UTILIZATION} to {UTILIZATION + PLACED_ALLOWANCE}")
    if args.routed and not cells:
        fault("cell_utilization", "no standard cells in a routed design")
    # SPARE AREA
    # The spare sets count in the netlist's share of the frozen die.
    spare_components = [c for c in components if c[0].startswith("spare_")]
    spare_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _, _ in spare_components)
    sized = None
    if args.size_report:
        with open(args.size_report) as report:
            size = dict(line.split(None, 1) for line in report if line.strip())
        netlist_area = sum(float(size[key]) for key in ("cell_area_um2", "scan_delta_um2", "macro_area_um2")) + spare_area
        sized = netlist_area / (die_width * die_height)
        print(f"netlist utilization {sized:.4f} ({netlist_area:.0f} um2 of cells with scan twins, macros and"
              f" {spare_area:.1f} um2 of spares)")
        if sized > NETLIST_BOUND:
            fault("die_utilization", f"netlist utilization {sized:.4f} over {NETLIST_BOUND} in the frozen die")

    # MACROS
    if len(macros) != 15:
        fault("macro_count", f"{len(macros)} macros, not 15")
    for name, master, x1, y1, x2, y2, orientation in macros:
        if orientation not in MACRO_ORIENTATIONS:
            fault("macros", f"{name} in orientation {orientation}, only R0 (N) and MY (FN) let its pins face a channel")
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            fault("macros", f"{name} leaves the die")

    # HALOS
    for name, master, mx1, my1, mx2, my2, _ in macros:
        for cell, cx1, cy1, cx2, cy2 in cells + fill:
            if overlap(cx1, cx2, mx1 - HALO, mx2 + HALO) > 1e-3 and overlap(cy1, cy2, my1 - HALO, my2 + HALO) > 1e-3:
                fault("halos", f"{cell} inside the {HALO} um halo of {name}")

    # CHANNELS
    # The pins are on the left edge of the master: west in R0 and east in MY. The strip in front of
    # the pin edge must stay inside the core and free of other macros for CHANNEL um.
    for name, master, x1, y1, x2, y2, orientation in macros:
        if orientation == "N":
            strip = (x1 - CHANNEL, x1)
        else:
            strip = (x2, x2 + CHANNEL)
        if strip[0] < die[0] or strip[1] > die[2]:
            fault("channels", f"pins of {name} face the die edge")
        for other, _, ox1, oy1, ox2, oy2, _ in macros:
            if other != name and overlap(strip[0], strip[1], ox1, ox2) > 1e-3 and overlap(y1, y2, oy1, oy2) > 1e-3:
                fault("channels", f"pins of {name} face {other} across less than {CHANNEL} um")

    # SEED TABLE
    seeds = [m for m in macros if m[1] == SEED_MASTER]
    banks = [m for m in macros if re.search(r"cov_ram_7\b", m[0])]
    if len(seeds) != 1 or len(banks) != 1:
        fault("seed_table", "seed table or COV bank 7 not found")
    else:
        seed, bank = seeds[0], banks[0]
        if abs(seed[4] - bank[4]) > 0.06 or die[2] - seed[4] > 1.2:
            fault("seed_table", f"{seed[0]} is not on the east edge under {bank[0]}")
        if seed[5] > bank[3] + 1e-3 or overlap(seed[2], seed[4], bank[2], bank[4]) <= 0:
            fault("seed_table", f"{seed[0]} is not under {bank[0]}")
        between = [m[0] for m in macros if m not in (seed, bank)
                   and overlap(m[2], m[4], seed[2], seed[4]) > 0 and seed[5] <= m[3] and m[5] <= bank[3]]
        if between:
            fault("seed_table", f"{', '.join(between)} between {seed[0]} and {bank[0]}")
        if seed[6] != "N":
            fault("seed_table", f"{seed[0]} must be R0 so that its pins face west")

    # LANES
    # Each lane's registers against the centre of its COV bank's pin edge, Manhattan distance.
    lane_sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, master, x, y, _ in components:
        match = re.match(r"u_lanes\.g_lane\[(\d+)\]\.", name)
        if match and master.startswith(("SDFH", "DFFHQN")):
            width, height = sizes[master]
            total = lane_sums[int(match.group(1))]
            total[0] += 1
            total[1] += x + width / 2
            total[2] += y + height / 2
    lane_distances = {}
    for lane in range(LANES):
        bank = [m for m in macros if re.search(rf"cov_ram_{lane}\b", m[0])]
        count, x_sum, y_sum = lane_sums.get(lane, (0, 0.0, 0.0))
        if len(bank) != 1 or count == 0:
            fault("lanes", f"lane {lane} or COV bank {lane} not found")
            continue
        _, _, x1, y1, x2, y2, orientation = bank[0]
        edge_x = x1 if orientation == "N" else x2
        edge_y = (y1 + y2) / 2
        lane_x, lane_y = x_sum / count, y_sum / count
        distance = abs(lane_x - edge_x) + abs(lane_y - edge_y)
        lane_distances[lane] = distance
        print(f"lane {lane}: {count} registers at ({lane_x:.1f}, {lane_y:.1f}), COV bank {lane} pin edge at"
              f" ({edge_x:.1f}, {edge_y:.1f}), {distance:.1f} um (bound {LANE_BOUND})")
        if distance > LANE_BOUND:
            fault("lanes", f"lane {lane} is {distance:.1f} um from the pin edge of COV bank {lane}, more than {LANE_BOUND}")
        if (lane_x - edge_x) * (1 if orientation == "N" else -1) > 0:
            fault("lanes", f"lane {lane} stands behind COV bank {lane}, not in front of its pins")

    # PINS
    order = []
    with open(args.pins) as pin_file:
        for line in pin_file:
            words = line.split()
            if len(words) == 3:
                order.append(words)
    if sorted(name for name, _, _ in order) != sorted(pins):
        missing = set(pins) ^ {name for name, _, _ in order}
        fault("pins", f"pin file and design differ in {len(missing)} ports, such as {sorted(missing)[:3]}")
    for (name, layer, _), (next_name, next_layer, _) in zip(order, order[1:]):
        if layer == next_layer:
            fault("pins", f"pins {name} and {next_name} are neighbours on one layer, {layer}")
    placed_pins = []
    for name, layer, group in order:
        shape = pins.get(name)
        if shape is None:
            fault("pins", f"pin {name} not placed")
            continue
        pin_layer, x1, y1, x2, y2 = shape
        centre = (x1 + x2) / 2
        placed_pins.append((centre, name))
        if pin_layer != layer or pin_layer not in PIN_LAYERS:
            fault("pins", f"pin {name} on {pin_layer}, the pin file says {layer}")
        if abs(y1 - die[1]) > 1e-3:
            fault("pins", f"pin {name} is not on the south edge")
        if y2 - y1 < PIN_DEPTH.get(pin_layer, max(PIN_DEPTH.values())) - 1e-6:
            fault("pins", f"pin {name} reaches only {y2 - y1:.3f} um into the die")
        half = die[0] + die_width / 2
        if group == "west" and centre >= half or group == "east" and centre <= half:
            fault("pins", f"pin {name} is not in the {group} half")
        if group == "middle" and abs(centre - half) > die_width / 8:
            fault("pins", f"pin {name} is not in the middle of the south edge")
    by_place = [name for _, name in sorted(placed_pins)]
    file_order = [name for name, _, _ in order if pins.get(name)]
    for place, (placed_name, wanted) in enumerate(zip(by_place, file_order)):
        if placed_name != wanted:
            fault("pins", f"pin {place} from the west is {placed_name}, the pin file says {wanted}")
            break

    # ROUTING LAYERS
    with open(args.settings) as settings:
        text = settings.read()
    for kind, top in re.findall(r"set_routing_layers.*?-(signal|clock)\s+M\d+-M(\d+)", text):
        if int(top) > TOP_SIGNAL_LAYER:
            fault("signal_layers", f"{kind} routing reaches M{top}")
    if "-signal" not in text:
        fault("signal_layers", "the settings set no signal routing layers")
    # A via reaches the metal above its segment, so its layers count as wired too.
    for via in used_vias & set(vias):
        wired_layers |= vias[via]
    wired = sorted(wired_layers, key=lambda layer: int(layer[1:]))
    print("signal wires on", " ".join(wired) if wired else "no layer")
    for layer in wired:
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            fault("signal_layers", f"signal wires on {layer}")
    if args.routed and not wired:
        fault("signal_layers", "no signal wires in a routed design")

    # SPARES
    # Full sets of the plan's kinds, one cell of each, in the Vt of their unit, named
    # spare_UNIT_NNN_KIND; every input tied to the set's tie-low cell, every other output open;
    # every cell and tie net dont_touch and locked; every register within the plan's distance of
    # each cell of its nearest full set; a lane's sets among its own registers.
    plan = read_plan(args.plan)
    kinds = plan["kinds"]
    sets = collections.defaultdict(dict)
    spare_kinds = {}
    for name, master, x, y, _ in spare_components:
        match = re.fullmatch(r"spare_(\w+?)_(\d+)_(\w+)", name)
        if not match:
            fault("spares", f"spare cell {name} is not named spare_UNIT_NNN_KIND")
            continue
        unit, number, kind = match.groups()
        spare_kinds[name] = (unit, number, kind)
        width, height = sizes[master]
        sets[(unit, number)][kind] = (name, master, x + width / 2, y + height / 2)
    full = []
    for (unit, number), members in sorted(sets.items()):
        label = f"spare_{unit}_{number}"
        if unit not in plan["vt"]:
            fault("spares", f"{label}: unit {unit} is not in the plan")
            continue
        if sorted(members) != sorted(kinds):
            fault("spares", f"{label} holds {sorted(members)}, not the plan's kinds")
            continue
        for kind, (name, master, _, _) in members.items():
            if master != f"{kind}_ASAP7_75t_{plan['vt'][unit]}":
                fault("spares", f"{name} is {master}, not {kind} in the unit's Vt {plan['vt'][unit]}")
        full.append((unit, label, [(cx, cy) for _, _, cx, cy in members.values()]))
    if not sets:
        fault("spares", "no spare cells")
    if spare_area > plan["area_budget_um2"] + 1e-6:
        fault("spares", f"spare area {spare_area:.1f} um2 over the budget of {plan['area_budget_um2']} um2")
    print(f"spares: {len(spare_components)} cells in {len(sets)} sets ({len(full)} full), {spare_area:.1f} um2"
          f" (budget {plan['area_budget_um2']})")

    # Spares used by a metal-only change: the mapping's use lines, and each TIEHIx1 that its
    # connect lines give a net, because a set's constant 1 is wired without a use line of its own.
    used, tie_high, used_sets = set(), set(), []
    if args.spares_used:
        uses, connected, unread = [], set(), []
        if os.path.exists(args.spares_used):
            uses, connected, unread = read_used(args.spares_used)
        else:
            unread.append(f"spare mapping {args.spares_used} not found")
        for text in unread:
            fault("spare_used", text)
        for name, fields, where in uses:
            if name in used:
                fault("spare_used", f"{name} is listed twice ({where})")
            elif name not in spare_kinds:
                fault("spare_used", f"{name} ({where}) is not a spare cell of the layout")
            else:
                unit, number, _ = spare_kinds[name]
                if fields.get("set", f"spare_{unit}_{number}") != f"spare_{unit}_{number}":
                    fault("spare_used", f"{name} is in spare_{unit}_{number}, the mapping says {fields['set']}")
                if fields.get("vt", plan["vt"].get(unit)) != plan["vt"].get(unit):
                    fault("spare_used", f"{name} is in Vt {plan['vt'].get(unit)}, the mapping says {fields['vt']}")
            used.add(name)
        for name in sorted(connected - used):
            if spare_kinds.get(name, (None, None, None))[2] == kinds[1]:
                tie_high.add(name)
            else:
                fault("spare_used", f"a connect line wires {name}, which no use line lists")
        used &= set(spare_kinds)
        if not args.spares_start:
            fault("spare_used", "a layout after a change needs --spares-start to hold its spares in their places")
        used_sets = sorted({f"spare_{spare_kinds[name][0]}_{spare_kinds[name][1]}" for name in used | tie_high})
        print(f"spares used: {len(used)} listed and {len(tie_high)} {kinds[1]} wired for a constant 1, in"
              f" {len(used_sets)} sets ({', '.join(used_sets)})")
    wired_spares = used | tie_high

    # Ties and open outputs, from the DEF's nets.
    tie_kind = kinds[0]
    for (unit, number), members in sets.items():
        label = f"spare_{unit}_{number}"
        tie = f"{label}_tie"
        wanted, allowed = set(), set()
        for kind, (name, master, _, _) in members.items():
            for pin, direction in lef_pins[master].items():
                if kind == tie_kind and direction == "OUTPUT" or direction == "INPUT":
                    (allowed if name in wired_spares else wanted).add((name, pin))
        got = set(spare_nets.get(tie, []))
        missing, extra = sorted(wanted - got), sorted(got - wanted - allowed)
        if missing or extra:
            fault("spare_ties", f"{tie} lacks {missing[:3]} and holds {extra[:3]}")
    for net, connections in spare_nets.items():
        if re.fullmatch(r"spare_\w+_\d+_tie", net):
            continue
        if not args.spares_used:
            fault("spare_ties", f"net {net} reaches spare pins {connections[:3]}: a spare's inputs are tied and its outputs open")
            continue
        unused = [(inst, pin) for inst, pin in connections if inst in spare_kinds and inst not in wired_spares]
        high = [inst for inst, _ in unused if spare_kinds[inst][2] == kinds[1]]
        if high:
            fault("spare_ties", f"{high[0]} drives net {net}, but the spare mapping does not use it")
        elif unused:
            fault("spare_ties", f"net {net} reaches pins of unused spares {unused[:3]}: their inputs are tied and"
                  " their outputs open")

    # dont_touch and placement status, from the listing.
    listing_cells, listing_nets = {}, {}
    if not args.spares:
        fault("spare_dont_touch", "no spare listing given (--spares)")
    elif not os.path.exists(args.spares):
        fault("spare_dont_touch", f"spare listing {args.spares} not found")
    else:
        listing_cells, listing_nets = read_listing(args.spares)
        if set(listing_cells) != {c[0] for c in spare_components}:
            fault("spare_dont_touch", f"the listing holds {len(listing_cells)} spare cells, the DEF {len(spare_components)}")
        for name, cell in sorted(listing_cells.items()):
            if not cell["dont_touch"] and name not in wired_spares:
                fault("spare_dont_touch", f"{name} is not dont_touch")
            if cell["status"] != "LOCKED":
                fault("spare_dont_touch", f"{name} is {cell['status']}, not LOCKED")
        for (unit, number) in sets:
            tie = f"spare_{unit}_{number}_tie"
            if tie not in listing_nets or not listing_nets[tie]["dont_touch"]:
                fault("spare_dont_touch", f"tie net {tie} is not dont_touch")

    # Kept since placement: no later stage may move, resize, remove or add a spare cell.
    if args.spares_start:
        start_cells = {}
        with open(args.spares_start) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "cell":
                    start_cells[words[1]] = words[2:6]
        now = {c[0]: [c[1], f"{c[2]:.3f}", f"{c[3]:.3f}"] for c in spare_components}
        changed = sorted(name for name in set(start_cells) | set(now)
                         if name not in start_cells or name not in now or start_cells[name][:3] != now[name])
        if not start_cells:
            fault("spare_kept", f"no spare cells in {args.spares_start}")
        elif changed:
            fault("spare_kept", f"{len(changed)} spare cells changed since placement, such as {changed[:3]}")

    # Distance from every register to each cell of its nearest full set, and a lane's sets inside
    # the box of its own registers.
    registers = [(name, x + sizes[master][0] / 2, y + sizes[master][1] / 2) for name, master, x, y, _ in components
                 if master.startswith(("SDFH", "DFFHQN"))]
    worst = (0.0, None)
    if full and registers:
        import numpy
        reg_xy = numpy.array([(x, y) for _, x, y in registers])

        def nearest(candidates):
            farthest = numpy.full(len(registers), numpy.inf)
            which = numpy.full(len(registers), -1)
            for number, (_, _, cells_xy) in enumerate(candidates):
                cells_xy = numpy.array(cells_xy)
                distance = (numpy.abs(reg_xy[:, None, 0] - cells_xy[None, :, 0])
                            + numpy.abs(reg_xy[:, None, 1] - cells_xy[None, :, 1])).max(axis=1)
                which = numpy.where(distance < farthest, number, which)
                farthest = numpy.minimum(farthest, distance)
            return farthest, which

        farthest, nearest_set = nearest(full)
        index = int(farthest.argmax())
        worst = (float(farthest[index]), registers[index][0])
        over = int((farthest > plan["distance_um"]).sum())
        if not args.spares_used:
            print(f"spares: every register within {worst[0]:.2f} um of a full set (bound {plan['distance_um']}),"
                  f" farthest {worst[1]}")
            if over:
                fault("spare_distance", f"{over} registers farther than {plan['distance_um']} um from every full set,"
                      f" {worst[1]} at {worst[0]:.2f} um")
        else:
            # A set with a used cell is no longer full. The plan's bound is held on the release's sets,
            # and the distance to the sets that stay full is given as a figure.
            before = worst[0]
            if over:
                fault("spare_distance", f"{over} registers farther than {plan['distance_um']} um from every full set"
                      f" of the release, {worst[1]} at {worst[0]:.2f} um")
            remaining = [entry for entry in full if entry[1] not in used_sets]
            emptied = [number for number, entry in enumerate(full) if entry[1] in used_sets]
            farthest, _ = nearest(remaining)
            index = int(farthest.argmax())
            worst = (float(farthest[index]), registers[index][0])
            lost = [registers[i][0] for i in numpy.flatnonzero(numpy.isin(nearest_set, emptied))]
            beyond = [registers[i][0] for i in numpy.flatnonzero(farthest > plan["distance_um"])]
            print(f"spare distance after the ECO: {len(remaining)} of {len(full)} sets full, every register within"
                  f" {worst[0]:.2f} um of a full set (bound {plan['distance_um']}, {before:.2f} before),"
                  f" farthest {worst[1]}")
            print(f"spare distance after the ECO: {len(lost)} registers lost their full set"
                  + (f", such as {' '.join(lost[:5])}" if lost else ""))
            if beyond:
                more = f" and {len(beyond) - 10} more" if len(beyond) > 10 else ""
                # The bound is the release's: sets that a change uses keep their free cells for the
                # next one, so the registers near them are listed and the item stays a figure.
                print(f"spare distance after the ECO: beyond the bound {' '.join(beyond[:10])}{more}")
                print(f"note: spare distance after the ECO: {len(beyond)} registers farther than"
                      f" {plan['distance_um']} um from every full set, {worst[1]} at {worst[0]:.2f} um")
        lane_boxes = {}
        for name, x, y in registers:
            match = re.match(r"(?:u_lanes\.g_lane\[|u_cov_ram_)(\d)", name)
            if match:
                box = lane_boxes.setdefault(f"lane{match.group(1)}", [x, y, x, y])
                box[:] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
        for unit, label, cells_xy in full:
            if unit.startswith("lane"):
                box = lane_boxes.get(unit)
                cx = sum(x for x, _ in cells_xy) / len(cells_xy)
                cy = sum(y for _, y in cells_xy) / len(cells_xy)
                if box is None or not (box[0] <= cx <= box[2] and box[1] <= cy <= box[3]):
                    fault("spare_distance", f"{label} stands outside the registers of {unit}")
    elif not registers:
        fault("spare_distance", "no registers found")
    else:
        fault("spare_distance", "no full spare set")

    for _, text in faults[:50]:
        print("FAIL", text)
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print("floorplan check:", "FAIL" if faults else "PASS")

    # TARGET LINES
    if args.targets:
        failed = collections.Counter(group for group, _ in faults)
        lines = [
            ("outline", f"{aspect:.4f}", f"{ASPECT}+-{ASPECT_TOLERANCE}"),
            ("cell_utilization", f"{placed:.4f}", f"{UTILIZATION - 0.005:.3f}..{UTILIZATION + PLACED_ALLOWANCE:.2f}"),
            ("macro_count", f"{len(macros)}", "15"),
            ("macros", f"{failed['macros']}_faults", "R0/MY_inside_die"),
            ("halos", f"{failed['halos']}_faults", f"{HALO}um"),
            ("channels", f"{failed['channels']}_faults", f"{CHANNEL}um"),
            ("seed_table", f"{failed['seed_table']}_faults", "east_edge_under_COV7"),
            ("lanes", f"{max(lane_distances.values(), default=float('inf')):.1f}um", f"{LANE_BOUND}um_from_COV_pins"),
            ("pins", f"{failed['pins']}_faults", "south,M4/M6,pin_file"),
            ("signal_layers", f"{wired[0]}-{wired[-1]}" if wired else "none", f"M1-M{TOP_SIGNAL_LAYER}"),
            ("spares", f"{len(full)}_sets_{spare_area:.1f}um2", f"plan_kinds,<={plan['area_budget_um2']}um2"),
            ("spare_ties", f"{failed['spare_ties']}_faults", "inputs_tied,outputs_open"),
            ("spare_dont_touch", f"{failed['spare_dont_touch']}_faults", "dont_touch,locked"),
            ("spare_distance", f"{(before if args.spares_used else worst[0]):.2f}um", f"<={plan['distance_um']}um"),
        ]
        if args.spares_used:
            lines.append(("spare_distance_after_change", f"{worst[0]:.2f}um", "figure"))
        if args.spares_start:
            lines.append(("spare_kept", f"{failed['spare_kept']}_faults", "as_placed"))
        if args.spares_used:
            lines.append(("spare_used", f"{len(wired_spares)}_cells_{len(used_sets)}_sets", "listed_spares_locked"))
        if sized is not None:
            lines.insert(1, ("die_utilization", f"{sized:.4f}", f"<={NETLIST_BOUND}"))
        with open(args.targets, "a") as targets:
            for name, value, limit in lines:
                targets.write(f"{name} {value} {limit} {'FAIL' if name in failed else 'PASS'}\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
