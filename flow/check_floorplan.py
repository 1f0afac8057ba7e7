#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

UTILIZATION = 0.62
# The outline was frozen with the RTL at 62.01% for that netlist. A later netlist may fill the
# frozen die to half a point over the target, because the routed design of that netlist already
# reads 66.65% against the routed bound of 67% below.
NETLIST_BOUND = 0.625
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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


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
    if section:
        wired_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
        used_vias = set(re.findall(r"\)\s+([A-Za-z]\w*)", section.group(1)))
    return die, len(corners), components, pins, wired_layers, vias, used_vias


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
    args = parser.parse_args()

    faults = []

    def fault(group, text):
        faults.append((group, text))

    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef"))
    sizes = read_lef_sizes(lefs)
    die, die_points, components, pins, wired_layers, def_vias, used_vias = read_def(args.def_file)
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
    sized = None
    if args.size_report:
        with open(args.size_report) as report:
            size = dict(line.split(None, 1) for line in report if line.strip())
        netlist_area = sum(float(size[key]) for key in ("cell_area_um2", "scan_delta_um2", "macro_area_um2"))
        sized = netlist_area / (die_width * die_height)
        print(f"netlist utilization {sized:.4f} ({netlist_area:.0f} um2 of cells with scan twins and macros)")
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
        ]
        if sized is not None:
            lines.insert(1, ("die_utilization", f"{sized:.4f}", f"<={NETLIST_BOUND}"))
        with open(args.targets, "a") as targets:
            for name, value, limit in lines:
                targets.write(f"{name} {value} {limit} {'FAIL' if name in failed else 'PASS'}\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
