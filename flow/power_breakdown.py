#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import re
import statistics
import sys
import tomllib

TOLERANCE = 0.005
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
MACRO_KINDS = [("ACC", "u_acc_ram_"), ("COV", "u_cov_ram_"), ("SUB", "u_sub_ram_"), ("seed", "u_seed_ram")]
FLAT_KINDS = [  # name prefixes of cells that the flow adds, in the order they are tried
    ("fill, tap, decap, edge", re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")),
    ("spare cells", re.compile(r"^spare_")),
    ("scan enable tree", re.compile(r"^scan_en_")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("input buffers", re.compile(r"^input\d")),
    ("output buffers", re.compile(r"^output\d")),
    ("repair buffers and remaps", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_)\w*\d")),
    ("synthesized gates", re.compile(r"^_\d+_$")),
]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file: {path}")
    return path


def text_of(path):
    need(path)
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# INPUTS
def read_instances(path):
    """{name: [master, internal, switching, leakage, total]} in W, every line checked."""
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise Failure(f"{path}:1: unparsed header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line, {len(fields)} fields: {line.strip()[:120]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line, not a number: {line.strip()[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                raise Failure(f"{path}:{number}: total is not internal + switching + leakage: {line.strip()[:120]}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = [fields[1]] + values
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


def read_figures(path):
    try:
        report = json.loads(text_of(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: figures missing: {', '.join(missing)}")
    period = figures.get("period_ns")
    return {name: float(figures[name]) for name in FIGURES}, period, report.get("name", "?")


def read_groups(path):
    """The command's clock and sequential groups, as it reads them from clocks.log."""
    text = text_of(path)
    groups = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M)}
    clocks = re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)
    if not groups or not clocks:
        raise Failure(f"{path}: no GROUP or CLOCK line")
    return groups, [(source, float(period) * 1e9) for source, period, _ in clocks]


def read_macro_mw(path):
    try:
        limits = tomllib.loads(text_of(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: not TOML ({error})")
    figures = (limits.get("power") or {}).get("macro_mw") or {}
    if not figures:
        raise Failure(f"{path}: no [power] macro_mw")
    return {master: float(value) for master, value in figures.items()}


def read_activity(path, wanted):
    """{instance.pin: (transitions per second, share of time high)} for the pins in wanted."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    return found


def read_lef(paths):
    """{master: (is_block, {pin: (direction, use)})} from LEF files; bus bits fold to their bus."""
    masters = {}
    for path in paths:
        current = pin = None
        for line in text_of(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                current = words[1]
                masters[current] = [False, {}]
            elif current and words[0] == "CLASS" and pin is None:
                masters[current][0] = words[1] == "BLOCK"
            elif current and words[0] == "PIN" and len(words) == 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
                masters[current][1].setdefault(pin, ["INPUT", "SIGNAL"])
            elif current and pin and words[0] == "DIRECTION":
                masters[current][1][pin][0] = words[1]
            elif current and pin and words[0] == "USE":
                masters[current][1][pin][1] = words[1]
            elif current and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == current:
                    current = pin = None
    return masters


def read_netlist(path):
    """{instance: (master, {pin: [nets]})} and the port names of a flat routed netlist."""
    text = text_of(path)
    ports = set()
    for rest in re.findall(r"^\s*(?:input|output)\s+([^;]*);", text, re.M):
        found = re.match(r"\[(\d+):(\d+)\]\s*(\S+)$", rest.strip())
        if found:
            low, high = sorted((int(found.group(1)), int(found.group(2))))
            ports.update(f"{found.group(3)}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(rest.strip())
    body = text[text.find(");") + 2: text.rfind("endmodule")]
    cells = {}
    statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
    for number, part in enumerate(body.split(";")):
        part = part.strip()
        if not part or re.match(r"^(input|output|wire|inout)\b", part):
            continue
        match = statement.match(part)
        if not match:
            raise Failure(f"{path}: unparsed statement: {part[:120]}")
        master, name, pins_text = match.groups()
        pins = {}
        for pin, net in connection.findall(pins_text):
            net = net.strip()
            nets = [bit.strip() for bit in net[1:-1].split(",")] if net.startswith("{") else ([net] if net else [])
            pins[pin] = [bit.lstrip("\\") for bit in nets if bit]
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise Failure(f"{path}: no instance")
    return cells, ports


def macro_liberty(path, master):
    """Clock-pin rise and fall energies (pJ, checked flat over slew and without when) and leakage (mW)."""
    text = text_of(path)
    if not re.search(r"library\s*\(\s*%s\s*\)" % re.escape(master), text):
        raise Failure(f"{path}: not the library of {master}")
    for unit, expected in (("time_unit", "1ns"), ("voltage_unit", "1V"), ("leakage_power_unit", "1uW")):
        found = re.search(r"\b%s\s*:\s*\"?([^\";]+)" % unit, text)
        if not found or found.group(1).strip() != expected:
            raise Failure(f"{path}: {unit} is not {expected}")
    # Internal energy is in capacitance times voltage squared.
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        raise Failure(f"{path}: capacitive_load_unit is not 1 pF, so energies are not in pJ")
    clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not clock:
        raise Failure(f"{path}: no pin(clk)")
    power = re.search(r"internal_power\s*\(\s*\)\s*\{(.*?)\n        \}", clock.group(1), re.S)
    if not power or "when" in power.group(1):
        raise Failure(f"{path}: pin(clk) has no unconditional internal_power")
    energies = {}
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", power.group(1), re.S)
        if not found:
            raise Failure(f"{path}: pin(clk) has no {edge}")
        values = [float(value) for value in found.group(1).split(",")]
        if max(values) - min(values) > 1e-9:
            raise Failure(f"{path}: pin(clk) {edge} depends on slew: {values}")
        energies[edge] = values[0]
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    if not leakage:
        raise Failure(f"{path}: no cell_leakage_power")
    return energies["rise_power"], energies["fall_power"], float(leakage.group(1)) / 1e3


def fan_in_cones(seeds, cells, directions, driver, stops):
    """{gate: owners whose seeds' non-clock inputs reach it through gates}; stops and ports end a cone."""
    reached = collections.defaultdict(set)
    for owner, members in seeds.items():
        nets = []
        for name in members:
            master, pins = cells[name]
            for pin, bits in pins.items():
                direction, use = directions[master].get(pin, ("INPUT", "SIGNAL"))
                if direction == "INPUT" and use != "CLOCK":
                    nets.extend(bits)
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or source in stops:
                continue
            reached[source].add(owner)
            master, pins = cells[source]
            for pin, bits in pins.items():
                if directions[master].get(pin, ("INPUT",))[0] == "INPUT":
                    nets.extend(bits)
    return reached


def block_of(name):
    """The instance path of a named cell down to its deepest module instance, clock-gate wrappers left out."""
    parts = name.split(".")
    parts = parts[:-2] if parts[-1] == "u_icg" else parts[:-1]
    while parts and not parts[-1].startswith("u_"):
        parts.pop()
    return ".".join(parts) if parts else "(top)"


# CLASSES OF INSTANCES
def unit_of(name):
    """The unit of an instance by its name, or None for a flat name."""
    found = re.match(r"u_lanes\.g_lane\[(\d+)\]\.", name)
    if found:
        return f"lane {found.group(1)}"
    head = name.split(".")[0]
    if head == name:
        return "top registers" if re.match(r"rst_\w+\$", name) else None
    if head == "u_lanes":
        return "lane array, outside lanes"
    for kind, prefix in MACRO_KINDS:
        if head.startswith(prefix):
            return f"{kind} wrappers"
    return head[2:] if head.startswith("u_") else head


UNIT_ORDER = ([f"lane {lane}" for lane in range(8)] +
              ["lane array, outside lanes", "covariance", "subspace", "spectrum", "accumulator", "decoder",
               "sequencer", "report", "stall", "COV wrappers", "SUB wrappers", "ACC wrappers", "seed wrappers",
               "top registers"])


def mw(watts):
    return watts * 1e3


def check(label, value, figure):
    gap = abs(value - figure) / abs(figure) if figure else abs(value)
    if gap > TOLERANCE:
        raise Failure(f"{label}: {value:.4f} against the command's {figure:.4f} ({100 * gap:.2f}%, more than "
                      f"{100 * TOLERANCE:.1f}%)")
    return 100 * (value - figure) / figure if figure else 0.0


def table(header, rows, formats):
    widths = [max([len(header[i])] + [len(formats[i](row[i])) if row[i] is not None else 0 for row in rows if row is not None])
              for i in range(len(header))]
    lines = ["  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        if row is None:
            lines.append("  ".join("-" * w for w in widths))
            continue
        cells = [formats[i](row[i]) if row[i] is not None else "" for i in range(len(row))]
        lines.append("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(cells, widths))))
    return "\n".join(lines)


def text(value):
    return str(value)


def f3(value):
    return f"{value:.3f}"


def f2(value):
    return f"{value:.2f}"


def f1(value):
    return f"{value:.1f}"


def count(value):
    return f"{value:,}"


def pct(value):
    return f"{value:.1f}%"


def f4(value):
    return f"{value:.4f}"


# BREAKDOWN
def breakdown(args):
    power_dir = args.power_dir.rstrip("/")
    rows = read_instances(os.path.join(power_dir, "instances.tsv"))
    figures, period_ns, run_name = read_figures(args.report or os.path.join(os.path.dirname(power_dir), "report.json"))
    groups, clocks = read_groups(os.path.join(power_dir, "clocks.log"))
    macro_mw = read_macro_mw(args.limits)
    lef_paths = []
    for pattern in args.lef:
        found = sorted(glob.glob(pattern))
        if not found:
            raise Failure(f"missing file: no LEF matches {pattern}")
        lef_paths += found
    lef = read_lef(lef_paths)
    cells, _ = read_netlist(args.netlist)

    # Names and masters must be the same in the netlist and the power table, but for the physical cells
    # (fill, decap, tap) that the routed netlist leaves out; those must draw nothing.
    only_netlist = sorted(set(cells) - set(rows))[:3]
    if only_netlist:
        raise Failure(f"instances of the netlist that instances.tsv lacks: {only_netlist}")
    physical = set(rows) - set(cells)
    wrong = sorted(name for name in physical if not PHYSICAL.match(rows[name][0]) or rows[name][4] != 0.0)[:3]
    if wrong:
        raise Failure(f"instances of instances.tsv that the netlist lacks and that are not fill, decap or tap cells "
                      f"without power: {wrong}")
    wrong = [name for name, row in rows.items() if name in cells and cells[name][0] != row[0]][:3]
    if wrong:
        raise Failure(f"the netlist and instances.tsv give other masters for {wrong}")
    unknown = sorted({row[0] for name, row in rows.items() if name in cells} - set(lef))[:3]
    if unknown:
        raise Failure(f"no LEF for the masters {unknown}")
    unknown_groups = sorted(set(groups) - set(rows))[:3]
    if unknown_groups:
        raise Failure(f"clocks.log groups instances that instances.tsv lacks: {unknown_groups}")

    is_macro = {name: name in cells and lef[row[0]][0] for name, row in rows.items()}
    macros = sorted(name for name in rows if is_macro[name])
    masters = sorted({rows[name][0] for name in macros})
    missing_mw = [master for master in masters if master not in macro_mw]
    if missing_mw:
        raise Failure(f"{args.limits}: no macro_mw for {missing_mw}")
    group = {name: "macro" if is_macro[name] else groups.get(name, "combinational") for name in rows}
    registers = [name for name in rows if group[name] == "sequential"]
    clock_cells = [name for name in rows if group[name] == "clock"]

    # Activity of the clock pins, and of the data pins of the registers.
    wanted = set()
    for name in registers:
        wanted.update(f"{name}.{pin}" for pin in ("CLK", "D", "QN", "SI", "SE"))
    wanted.update(f"{name}.clk" for name in macros)
    wanted.update(f"{name}.ce_in" for name in macros)
    activity_path = args.activity or os.path.join(os.path.dirname(power_dir), "activity", "activity.tcl")
    activity = read_activity(activity_path, wanted)
    lost = sorted(f"{name}.CLK" for name in registers if f"{name}.CLK" not in activity)[:3]
    lost += sorted(f"{name}.clk" for name in macros if f"{name}.clk" not in activity)[:3]
    if lost:
        raise Failure(f"{activity_path}: no activity for {lost}")
    period_ns = period_ns or clocks[0][1]
    edges_per_s = 2e9 / period_ns

    out = []
    say = out.append
    total_w = sum(row[4] for row in rows.values())
    fixed_w = sum(macro_mw[rows[name][0]] / 1e3 for name in macros)
    command_total = mw(total_w + fixed_w)
    say(f"Power breakdown of {run_name}: {power_dir}")
    say(f"{len(rows):,} instances, mode and corner of the command's power check, workload {figures['workload_ns']:,.3f} ns "
        f"({figures['workload_ns'] / period_ns:,.1f} cycles of {period_ns:g} ns), "
        f"{figures['workload_energy_nj']:,.1f} nJ")
    say("")

    # THE COMMAND'S GROUPS
    sums = {
        "internal_power_mw": mw(sum(row[1] for row in rows.values())),
        "switching_power_mw": mw(sum(row[2] for row in rows.values())),
        "leakage_power_mw": mw(sum(row[3] for row in rows.values())),
    }
    for key in ("clock", "sequential", "combinational", "macro"):
        sums[f"{key}_power_mw"] = mw(sum(row[4] for name, row in rows.items() if group[name] == key)) + \
            (mw(fixed_w) if key == "macro" else 0.0)
    sums["power_mw"] = command_total
    say("1. The command's groups (mW); internal, switching and leakage are instances.tsv alone, so the fixed macro")
    say(f"   figures ({mw(fixed_w):.2f} mW) are in total and macro only")
    lines = []
    for key, label in (("power_mw", "total"), ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage"), ("clock_power_mw", "clock"),
                       ("sequential_power_mw", "sequential"), ("combinational_power_mw", "combinational"),
                       ("macro_power_mw", "macro")):
        gap = check(f"{label} power", sums[key], figures[key])
        lines.append((label, figures[key], sums[key], gap))
    check("internal + switching + leakage + fixed macro figures",
          sums["internal_power_mw"] + sums["switching_power_mw"] + sums["leakage_power_mw"] + mw(fixed_w), figures["power_mw"])
    check("clock + sequential + combinational + macro",
          sums["clock_power_mw"] + sums["sequential_power_mw"] + sums["combinational_power_mw"] + sums["macro_power_mw"],
          figures["power_mw"])
    check("workload energy", figures["power_mw"] * figures["workload_ns"] / 1e3, figures["workload_energy_nj"])
    say(table(["group", "report.json", "summed here", "gap"], lines, [text, f3, f3, lambda v: f"{v:+.3f}%"]))
    say("")

    # MACROS
    say("2. Macros (mW): clock pin from the kit's Liberty on the workload's clock-pin transitions; other internal is the")
    say("   signal pins; fixed is power.macro_mw of the limits, which the command adds to each instance (estimate: the")
    say("   SRAMs have typical views only)")
    liberty = {}
    for master in masters:
        path = os.path.join(args.macro_liberty_dir, f"{master}.lib")
        rise, fall, leak = macro_liberty(path, master)
        liberty[master] = (rise, fall, leak)
        say(f"   {master}: clk rise {rise:.3f} pJ, fall {fall:.3f} pJ, the same at every slew and with no 'when', so "
            f"{rise + fall:.3f} pJ a cycle = {(rise + fall) * 1e-12 * edges_per_s / 2 * 1e3:.3f} mW at "
            f"{1 / period_ns:.4f} GHz whether enabled or not; leakage {leak:.4f} mW; fixed {macro_mw[master]:.1f} mW ({path})")
    lines = []
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in macros:
        master, internal, switching, leakage, total = rows[name]
        rise, fall, leak = liberty[master]
        density, _ = activity[f"{name}.clk"]
        clock_pin = (rise + fall) / 2 * 1e-12 * density
        if clock_pin > internal * (1 + 1e-6):
            raise Failure(f"{name}: clock-pin power {mw(clock_pin):.4f} mW above the table's internal {mw(internal):.4f} mW")
        fixed = macro_mw[master] / 1e3
        ce_duty = activity.get(f"{name}.ce_in", (0.0, 0.0))[1]
        row = (name.split(".")[0], master, clock_pin, internal - clock_pin, switching, leakage, total, fixed,
               total + fixed, 100 * ce_duty)
        lines.append(row)
        kind = next(k for k, prefix in MACRO_KINDS if name.startswith(prefix))
        entry = by_kind[kind]
        entry[0] += 1
        for index, value in enumerate(row[2:9], 1):
            entry[index] += value
    lines.append(None)
    for kind, _ in MACRO_KINDS:
        entry = by_kind[kind]
        lines.append((f"{entry[0]} {kind}", "", *entry[1:], None))
    allm = [sum(by_kind[k][i] for k, _ in MACRO_KINDS) for i in range(8)]
    lines.append((f"all {allm[0]}", "", *allm[1:], None))
    say(table(["macro", "master", "clock pin", "other int", "switching", "leakage", "Liberty", "fixed", "total", "ce_in high"],
              [None if line is None else (line[0], line[1], *(mw(v) if v is not None and i < 7 else v
                                                               for i, v in enumerate(line[2:])))
               for line in lines],
              [text, text, f3, f3, f3, f3, f3, f3, f3, pct]))
    check("macros, Liberty and fixed", mw(allm[7]), figures["macro_power_mw"])
    say(f"   clock pins {mw(allm[1]):.2f} mW ({100 * allm[1] / allm[7]:.1f}% of the macros), fixed figures "
        f"{mw(allm[6]):.2f} mW, leakage {mw(allm[4]):.2f} mW, all else {mw(allm[2] + allm[3]):.3f} mW; "
        f"ce_in high is the share of the workload's time at the pin (activity)")
    say("")

    # REGISTERS' CLOCK-PIN ENERGY
    held = collections.defaultdict(list)
    for name in registers:
        density = activity[f"{name}.CLK"][0]
        still = all(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] == 0.0 for pin in ("D", "QN", "SI", "SE"))
        if density > 0 and still:
            held[rows[name][0]].append(rows[name][1] / density)
    energy = {master: statistics.median(values) for master, values in held.items()}
    vt_energy = collections.defaultdict(list)
    for master, values in held.items():
        vt_energy[master.rsplit("_", 1)[1]].extend(values)
    register_masters = sorted({rows[name][0] for name in registers})
    energy_lines = []
    for master in register_masters:
        samples = held.get(master, [])
        if not samples:
            vt = master.rsplit("_", 1)[1]
            if not vt_energy[vt]:
                raise Failure(f"no held register of {master} or its Vt to take a clock-pin energy from")
            energy[master] = statistics.median(vt_energy[vt])
        energy_lines.append((master, sum(rows[n][0] == master for n in registers), len(samples),
                             energy[master] * 1e15, min(samples) * 1e15 if samples else None,
                             max(samples) * 1e15 if samples else None))
    clock_pin = {name: min(energy[rows[name][0]] * activity[f"{name}.CLK"][0], rows[name][1]) for name in registers}

    # LOGIC
    say("3. Logic (mW)")
    kinds = collections.OrderedDict()

    def add(label, names):
        entry = [len(names), 0.0, 0.0, 0.0, 0.0]
        for name in names:
            for index in range(1, 5):
                entry[index] += rows[name][index]
        kinds[label] = entry

    clock_buffers = [n for n in clock_cells if not rows[n][0].startswith("ICG")]
    clock_gates = [n for n in clock_cells if rows[n][0].startswith("ICG")]
    add("clock tree: buffers and inverters", clock_buffers)
    add("clock tree: clock gates (ICG)", clock_gates)
    add("registers", registers)
    combinational = [n for n in rows if group[n] == "combinational"]
    flat_kind = {}
    for name in combinational:
        label = "named cells of units (ties)" if unit_of(name) else "other flat names"
        for kind, pattern in FLAT_KINDS:
            if pattern.match(name):
                label = kind
                break
        flat_kind[name] = label
    for label in ["synthesized gates", "repair buffers and remaps", "hold buffers", "input buffers", "output buffers",
                  "scan enable tree", "spare cells", "named cells of units (ties)", "other flat names",
                  "fill, tap, decap, edge"]:
        names = [n for n in combinational if flat_kind[n] == label]
        if names:
            add(f"combinational: {label}", names)
    lines = [(label, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])) for label, entry in kinds.items()]
    logic = [sum(entry[i] for entry in kinds.values()) for i in range(5)]
    lines.append(None)
    lines.append(("logic", logic[0], mw(logic[1]), mw(logic[2]), mw(logic[3]), mw(logic[4])))
    register_clock = sum(clock_pin.values())
    say(table(["cells", "count", "internal", "switching", "leakage", "total"], lines, [text, count, f3, f3, f3, f3]))
    check("logic and macros", mw(logic[4] + allm[7]), figures["power_mw"])
    tree = kinds["clock tree: buffers and inverters"][4] + kinds["clock tree: clock gates (ICG)"][4]
    say(f"   the clock tree ({mw(tree):.3f} mW) is the command's clock group; the registers' internal power holds about"
        f" {mw(register_clock):.3f} mW of clock-pin power (estimate below); with the macros' clock pins")
    say(f"   ({mw(allm[1]):.3f} mW) the clock network and its pins draw {mw(tree + register_clock + allm[1]):.2f} mW,"
        f" {100 * mw(tree + register_clock + allm[1]) / figures['power_mw']:.1f}% of the total")
    say("")
    say("   Register clock-pin energy, fJ per clock-pin transition, from the registers that hold still (median):")
    say(table(["master", "registers", "held", "fJ", "min", "max"], energy_lines,
              [text, count, count, f4, lambda v: "(by Vt)" if v is None else f"{v:.4f}", f4]))
    say("")

    # UNITS
    unit = {}
    for name in rows:
        if group[name] == "clock" and not rows[name][0].startswith("ICG"):
            unit[name] = "clock tree buffers"
        elif is_macro[name]:
            unit[name] = "macros (Liberty and fixed)"
        elif group[name] == "combinational" and flat_kind[name] in ("fill, tap, decap, edge", "spare cells",
                                                                    "scan enable tree"):
            unit[name] = flat_kind[name]
        else:
            named = unit_of(name)
            if named:
                unit[name] = named
    # Fan-in cones through gates without a unit, from the inputs of each unit's registers, clock gates and macros.
    directions = {master: pins for master, (_, pins) in lef.items()}
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if directions[master].get(pin, ("INPUT",))[0] == "OUTPUT":
                for net in nets:
                    driver[net] = name
    seeds = collections.defaultdict(list)
    for name in rows:
        if name in unit and unit[name] in UNIT_ORDER:
            seeds[unit[name]].append(name)
    for name in macros:
        kind = next(k for k, prefix in MACRO_KINDS if name.startswith(prefix))
        seeds[f"{kind} wrappers"].append(name)
    named = set(unit)
    reached = fan_in_cones(seeds, cells, directions, driver, named)
    shared_sets = collections.Counter()
    for name in rows:
        if name in unit:
            continue
        owners = reached.get(name)
        if not owners:
            unit[name] = "no unit's cone"
        elif len(owners) == 1:
            unit[name] = next(iter(owners))
        else:
            lanes = all(owner.startswith("lane ") for owner in owners)
            unit[name] = "shared: two or more lanes" if lanes else "shared: other units"
            if not lanes:
                shared_sets[", ".join(sorted(owners, key=lambda o: UNIT_ORDER.index(o)))] += rows[name][4]

    say("4. Units (mW): registers by name (clock pin an estimate, inside internal), gates by fan-in cone, clock gates by")
    say("   name; share of the total including the macros")
    entries = collections.defaultdict(lambda: {"regs": 0, "reg_int": 0.0, "reg_clk": 0.0, "reg_sw": 0.0, "reg_leak": 0.0,
                                               "gates": 0, "gate_int": 0.0, "gate_sw": 0.0, "gate_leak": 0.0,
                                               "icg": 0, "icg_w": 0.0, "total": 0.0})
    for name, row in rows.items():
        entry = entries[unit[name]]
        if is_macro[name]:
            entry["gates"] += 1
            entry["gate_int"] += row[1]
            entry["gate_sw"] += row[2]
            entry["gate_leak"] += row[3]
            entry["total"] += row[4] + macro_mw[row[0]] / 1e3
        elif group[name] == "sequential":
            entry["regs"] += 1
            entry["reg_int"] += row[1]
            entry["reg_clk"] += clock_pin[name]
            entry["reg_sw"] += row[2]
            entry["reg_leak"] += row[3]
            entry["total"] += row[4]
        elif group[name] == "clock" and row[0].startswith("ICG"):
            entry["icg"] += 1
            entry["icg_w"] += row[4]
            entry["total"] += row[4]
        else:
            entry["gates"] += 1
            entry["gate_int"] += row[1]
            entry["gate_sw"] += row[2]
            entry["gate_leak"] += row[3]
            entry["total"] += row[4]
    order = UNIT_ORDER + ["shared: two or more lanes", "shared: other units", "no unit's cone", "clock tree buffers",
                          "scan enable tree", "spare cells", "fill, tap, decap, edge", "macros (Liberty and fixed)"]
    extra = sorted(set(entries) - set(order))
    lines = []
    for label in order + extra:
        if label not in entries and label not in UNIT_ORDER:
            continue
        e = entries[label]
        lines.append((label, e["regs"], mw(e["reg_int"]), mw(e["reg_clk"]), mw(e["reg_sw"] + e["reg_leak"]),
                      e["gates"], mw(e["gate_int"]), mw(e["gate_sw"]), mw(e["gate_leak"]), mw(e["icg_w"]),
                      mw(e["total"]), 100 * mw(e["total"]) / figures["power_mw"]))
        if label == "top registers" or label == "fill, tap, decap, edge":
            lines.append(None)
    units_total = sum(e["total"] for e in entries.values())
    lanes = [entries[f"lane {lane}"] for lane in range(8)]
    lines.append(None)
    lines.append(("8 lanes", sum(e["regs"] for e in lanes), mw(sum(e["reg_int"] for e in lanes)),
                  mw(sum(e["reg_clk"] for e in lanes)), mw(sum(e["reg_sw"] + e["reg_leak"] for e in lanes)),
                  sum(e["gates"] for e in lanes), mw(sum(e["gate_int"] for e in lanes)),
                  mw(sum(e["gate_sw"] for e in lanes)), mw(sum(e["gate_leak"] for e in lanes)),
                  mw(sum(e["icg_w"] for e in lanes)), mw(sum(e["total"] for e in lanes)),
                  100 * mw(sum(e["total"] for e in lanes)) / figures["power_mw"]))
    lines.append(("all", sum(e["regs"] for e in entries.values()), None, None, None,
                  sum(e["gates"] for e in entries.values()), None, None, None, None, mw(units_total),
                  100 * mw(units_total) / figures["power_mw"]))
    say(table(["unit", "regs", "reg int", "of it clk pin", "reg sw+leak", "gates", "gate int", "gate sw", "gate leak",
               "ICG", "total", "share"], lines,
              [text, count, f3, f3, f3, count, f3, f3, f3, f3, f3, pct]))
    check("units", mw(units_total), figures["power_mw"])
    say("   gates: every instance that is not a register or clock gate (the macros' row counts the 15 macros there);")
    say("   'stall' has no instance of its own name: its next-state gates feed every unit's stall copy, so they are shared")
    if shared_sets:
        say("   shared by other units, largest sets: " + "; ".join(
            f"{owners} {mw(watts):.3f}" for owners, watts in shared_sets.most_common(4)))
    say("")

    # UNGATED REGISTERS
    ungated = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for name in registers:
        entry = ungated[unit[name]]
        entry[0] += 1
        if activity[f"{name}.CLK"][0] * period_ns * 1e-9 / 2 >= 0.999:
            entry[1] += 1
            entry[2] += clock_pin[name]
            if activity.get(f"{name}.D", (0.0, 0.0))[0] * period_ns * 1e-9 < 0.01:
                entry[3] += 1
                entry[4] += clock_pin[name]
    lines = [(label, e[0], e[1], mw(e[2]), e[3], mw(e[4])) for label, e in
             sorted(ungated.items(), key=lambda item: -item[1][2]) if e[1]]
    lines.append(None)
    lines.append(("all", *(sum(e[i] for e in ungated.values()) if i in (0, 1, 3) else mw(sum(e[i] for e in ungated.values()))
                           for i in range(5))))
    say("   Registers clocked at every edge (ungated), with their clock-pin power (estimate); 'still' are those whose D")
    say("   changes less than once in 100 cycles:")
    say(table(["unit", "registers", "ungated", "clk pin", "still", "clk pin"], lines, [text, count, count, f3, count, f3]))
    say("")

    # BLOCKS
    say("5. Blocks (mW): the units' module instances, gates by fan-in cone among the blocks; lanes and SRAM wrappers")
    say("   folded (the sum of their copies); a gate that blocks of one unit share stays with the unit")
    block = {}
    block_seeds = collections.defaultdict(list)
    for name in named:
        if unit[name] in UNIT_ORDER and not is_macro[name]:
            block[name] = block_of(name)
            block_seeds[block[name]].append(name)
    for name in macros:
        block_seeds[name.split(".")[0]].append(name)
    block_reached = fan_in_cones(block_seeds, cells, directions, driver, named)
    for name, owners in block_reached.items():
        if len(owners) == 1:
            block[name] = next(iter(owners))
        else:
            units_of = {unit_of(owner + ".x") or owner for owner in owners}
            block[name] = f"(shared in {next(iter(units_of))})" if len(units_of) == 1 else "(shared across units)"

    def fold(path):
        path = re.sub(r"\(shared in lane \d+\)", "(shared in a lane)", path)
        return re.sub(r"_ram_\d+", "_ram_*", re.sub(r"g_lane\[\d+\]", "g_lane[*]", path))

    blocks = collections.defaultdict(lambda: [set(), 0, 0.0, 0.0, 0, 0.0, 0.0, 0.0])
    for name, path in block.items():
        if is_macro[name]:
            continue
        entry = blocks[fold(path)]
        entry[0].add(path)
        row = rows[name]
        if group[name] == "sequential":
            entry[1] += 1
            entry[2] += row[4]
            entry[3] += clock_pin[name]
        elif group[name] == "clock":
            entry[6] += row[4]
        else:
            entry[4] += 1
            entry[5] += row[4]
        entry[7] += row[4]
    lines = [(path, len(e[0]), e[1], mw(e[2]), mw(e[3]), e[4], mw(e[5]), mw(e[6]), mw(e[7]))
             for path, e in sorted(blocks.items(), key=lambda item: (item[0].startswith("("), item[0]))]
    block_total = sum(e[7] for e in blocks.values())
    unit_logic = sum(row[4] for name, row in rows.items()
                     if not is_macro[name] and (unit[name] in UNIT_ORDER or unit[name].startswith("shared")
                                                or unit[name] == "no unit's cone"))
    lines.append(None)
    lines.append(("all blocks", sum(len(e[0]) for e in blocks.values()), sum(e[1] for e in blocks.values()),
                  None, None, sum(e[4] for e in blocks.values()), None, None, mw(block_total)))
    say(table(["block", "copies", "regs", "reg total", "of it clk pin", "gates", "gate total", "ICG", "total"], lines,
              [text, count, count, f3, f3, count, f3, f3, f3]))
    check("blocks", mw(block_total), mw(unit_logic))
    say("")

    # REGISTER GROUPS
    say(f"6. Register groups by name (indices folded), the {args.groups} with the most power"
        + (f" and those that match {', '.join(args.watch)}" if args.watch else "") + ": clock-pin transitions, D and")
    say("   QN transitions per cycle of the workload, from the activity")
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in registers:
        label = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
        entry = by_group[label]
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2] += rows[name][1]
        entry[3] += clock_pin[name]
        entry[4] += activity[f"{name}.CLK"][0] / edges_per_s * 2
        entry[5] += activity.get(f"{name}.D", (0.0, 0.0))[0] / edges_per_s * 2
        entry[6] += activity.get(f"{name}.QN", (0.0, 0.0))[0] / edges_per_s * 2
    lines = []
    chosen = [label for label, _ in sorted(by_group.items(), key=lambda item: -item[1][1])[:args.groups]]
    for pattern in args.watch or []:
        chosen += [label for label in sorted(by_group) if re.search(pattern, label) and label not in chosen]
    for label in chosen:
        e = by_group[label]
        lines.append((label, e[0], mw(e[1]), mw(e[2]), mw(e[3]), e[4] / e[0] / 2, e[5] / e[0], e[6] / e[0]))
    say(table(["registers", "count", "total", "internal", "clk pin", "clocked/cycle", "D/cycle", "QN/cycle"], lines,
              [text, count, f3, f3, f3, f3, f4, f4]))
    say("   clocked/cycle: rising clock-pin edges per cycle (1.000 ungated); D and QN: transitions per cycle")
    say("")
    if args.cone:
        say("7. Cones of register groups (mW): gates that only the named registers' inputs reach (exclusive), and those")
        say("   that other registers, clock gates or macros reach as well (shared), with the registers themselves")
        lines = []
        for spec in args.cone:
            label, _, pattern = spec.partition("=")
            if not pattern:
                raise Failure(f"--cone {spec}: give LABEL=REGEX")
            chosen = {name for name in registers if re.search(pattern, name)}
            if not chosen:
                raise Failure(f"--cone {spec}: no register matches")
            others = [name for name in named if name not in chosen and unit[name] in UNIT_ORDER]
            reached_here = fan_in_cones({"cone": sorted(chosen), "rest": others + macros}, cells, directions, driver,
                                        named)
            only = [name for name, owners in reached_here.items() if owners == {"cone"}]
            both = [name for name, owners in reached_here.items() if len(owners) == 2]
            clocked = sum(activity[f"{name}.CLK"][0] for name in chosen) * period_ns * 1e-9 / 2 / len(chosen)
            d_rate = sum(activity.get(f"{name}.D", (0.0, 0.0))[0] for name in chosen) * period_ns * 1e-9 / len(chosen)
            q_rate = sum(activity.get(f"{name}.QN", (0.0, 0.0))[0] for name in chosen) * period_ns * 1e-9 / len(chosen)
            lines.append((label, len(chosen), mw(sum(rows[n][4] for n in chosen)), mw(sum(clock_pin[n] for n in chosen)),
                          clocked, d_rate, q_rate, len(only), mw(sum(rows[n][1] for n in only)),
                          mw(sum(rows[n][2] for n in only)), mw(sum(rows[n][4] for n in only)), len(both),
                          mw(sum(rows[n][4] for n in both))))
        say(table(["cone", "regs", "reg total", "clk pin", "clocked/cycle", "D/cycle", "QN/cycle", "exclusive gates",
                   "int", "sw", "total", "shared gates", "total"], lines,
                  [text, count, f3, f3, f3, f4, f4, count, f3, f3, f3, count, f3]))
        say("")
    say(f"check: every sum within {100 * TOLERANCE:.1f}% of the command's figures; total {command_total:.3f} mW "
        f"(report.json {figures['power_mw']:.3f} mW)")
    return "\n".join(out)


def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser = argparse.ArgumentParser(description="Power of a sign-off power folder by group, macro, kind of cell and unit.")
    parser.add_argument("power_dir", help="the sign-off command's power folder (instances.tsv, clocks.log)")
    parser.add_argument("--report", help="its report.json (default: beside the power folder)")
    parser.add_argument("--activity", help="the activity it was computed with (default: ../activity/activity.tcl)")
    parser.add_argument("--netlist", required=True, help="the routed netlist that was measured")
    parser.add_argument("--limits", default="signoff/fpe.limits.toml", help="the limits with [power] macro_mw")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"),
                                                    os.path.join(platform, "lef", "fakeram*.lef")],
                        help="LEF files (globs) with every master's pins")
    parser.add_argument("--macro-liberty-dir", default=os.path.join(platform, "lib", "NLDM"),
                        help="the kit's macro Liberty, one MASTER.lib a macro")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    parser.add_argument("--watch", nargs="*", help="regular expressions of register groups to list as well")
    parser.add_argument("--cone", nargs="*", help="LABEL=REGEX: register groups whose fan-in cones to list")
    parser.add_argument("--out", help="also write the breakdown to this file")
    args = parser.parse_args()
    try:
        result = breakdown(args)
    except Failure as failure:
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        return 1
    print(result)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(result + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
