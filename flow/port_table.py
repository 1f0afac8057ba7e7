#!/usr/bin/env python3
"""Port timing of the hand-off views for the integration notes.

For each port group: the worst port's arc in the timing model (read at 0 ps transitions on clock
and data, outputs at the SDC's load plus the pin's own capacitance), what the group keeps of its
budget from the clock arrival at the budgets' reference register (counted from an ideal edge at
the clock pin), and the worst flat slack of the block with the mode's written SDC. Setup is read
at SS, hold at FF. Every figure comes from the files named on the command line; a missing port,
an unparsed line or a port without a path stops the report.
"""
import argparse
import re
import sys

import views_check as views

GROUPS = (
    # name, mode, direction, port pattern
    ("input stream", "func", "input", r"s_axis_(tdata|tuser)\[\d+\]|s_axis_(tlast|tvalid)"),
    ("s_axis_tready", "func", "output", r"s_axis_tready"),
    ("report stream", "func", "output", r"m_axis_tdata\[\d+\]|m_axis_(tlast|tvalid)"),
    ("m_axis_tready", "func", "input", r"m_axis_tready"),
    ("rst_n", "func", "input", r"rst_n"),
    ("scan_in", "shift", "input", r"scan_in\[\d+\]"),
    ("scan_out", "shift", "output", r"scan_out\[\d+\]"),
)

DELAY = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{core_clk\}\] -(max|min) -add_delay"
                   r" -reference_pin \[get_pins \{[^}]+\}\] \[get_ports \{([^}]+)\}\]$")
LOAD = re.compile(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]$")
PERIOD = re.compile(r"create_clock -name core_clk -period ([\d.]+) ")
UNCERTAINTY = re.compile(r"set_clock_uncertainty -(setup|hold) ([\d.]+) core_clk$")
DERATE = re.compile(r"set_timing_derate -(early|late) ([\d.]+)$")


def read_sdc(path):
    sdc = {"period": None, "uncertainty": {}, "derate": {}, "delay": {}, "load": {}}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if match := PERIOD.match(line):
                sdc["period"] = float(match.group(1))
            elif match := UNCERTAINTY.match(line):
                sdc["uncertainty"][match.group(1)] = float(match.group(2))
            elif match := DELAY.match(line):
                sdc["delay"][(match.group(4), match.group(3))] = float(match.group(2))
            elif match := LOAD.match(line):
                sdc["load"][match.group(2)] = float(match.group(1))
            elif match := DERATE.match(line):
                # Written back, the derate of cells and nets alike has no object and no type.
                sdc["derate"][match.group(1)] = float(match.group(2))
    missing = [name for name, value in (("period", sdc["period"]), ("setup uncertainty", sdc["uncertainty"].get("setup")),
                                        ("hold uncertainty", sdc["uncertainty"].get("hold")),
                                        ("late cell derate", sdc["derate"].get("late")),
                                        ("early cell derate", sdc["derate"].get("early"))) if value is None]
    if missing or not sdc["delay"]:
        sys.exit(f"{path}: no {', '.join(missing) or 'port delays'}")
    return sdc


def read_session(path):
    session = {"reference": None, "slack": {}, "scan_en": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["corner"]:
                continue
            if words[:1] == ["reference"] and len(words) == 6:
                session["reference"] = (words[1], (float(words[3]) + float(words[5])) / 2)
            elif words[:1] == ["scan_en"] and len(words) >= 4 and words[1] in ("level", "loads"):
                session["scan_en"].append(line.strip())
            elif len(words) == 4 and words[0] in ("input", "output") and words[2] in ("max", "min"):
                session["slack"][(words[1], words[2])] = None if words[3] == "untimed" else float(words[3])
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if session["reference"] is None:
        sys.exit(f"{path}: no reference arrival")
    return session


def arc(model, name, kind, load):
    # Every table of the arcs of one kind at 0 ps transitions, outputs at the load plus the pin.
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load + float(model["pins"][name]["attrs"].get("capacitance", 0.0))}
    try:
        return views.arc_values(model, name, kind, point)
    except ValueError as error:
        sys.exit(f"model: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the port_table.tcl outputs")
    arguments = parser.parse_args()

    faults = []
    models = {corner: views.summarize(f"{arguments.views}/{views.DESIGN}_{corner}.lib", faults) for corner in ("ss", "ff")}
    if faults:
        sys.exit("\n".join(faults))
    sdcs = {mode: read_sdc(f"{arguments.views}/fpe_{mode}.sdc") for mode in ("func", "shift")}
    model_sessions = {corner: read_session(f"{arguments.sessions}/model_{corner}.txt") for corner in ("ss", "ff")}
    reference = {corner: session["reference"] for corner, session in model_sessions.items()}
    flat = {(mode, corner): read_session(f"{arguments.sessions}/{mode}_{corner}.txt")["slack"]
            for mode in ("func", "shift") for corner in ("ss", "ff")}

    print(f"reference register {reference['ss'][0]}")
    print(f"arrival from an ideal edge: {reference['ss'][1]:.1f} ps at SS, {reference['ff'][1]:.1f} ps at FF"
          " (midpoint of early and late)")
    for corner, session in model_sessions.items():
        if not any(line.startswith("scan_en loads") for line in session["scan_en"]):
            sys.exit(f"model_{corner}.txt: no scan_en tree")
        for line in session["scan_en"]:
            print(f"{corner} {line}")
    print("group, mode, budget (ps); setup at SS: model's worst port, left of the period, worst flat slack;"
          " hold at FF: the same")
    for group, mode, direction, pattern in GROUPS:
        sdc = sdcs[mode]
        names = [name for name in models["ss"]["pins"] if re.fullmatch(pattern, name)]
        if not names:
            sys.exit(f"no port matches {group}")
        budgets = {sdc["delay"].get((name, "max")) for name in names}
        if len(budgets) != 1 or None in budgets:
            sys.exit(f"{group}: budgets {sorted(map(str, budgets))} in fpe_{mode}.sdc")
        budget = budgets.pop()
        period = sdc["period"]
        mean_ss, mean_ff = reference["ss"][1], reference["ff"][1]
        rows = []
        for name in names:
            load = sdc["load"].get(name, 0.0)
            if direction == "input":
                setup = max(arc(models["ss"], name, "setup_rising", load))
                hold = max(arc(models["ff"], name, "hold_rising", load))
                left_setup = period - sdc["uncertainty"]["setup"] - setup - (mean_ss + budget)
                left_hold = mean_ff + sdc["delay"].get((name, "min"), 0.0) - sdc["uncertainty"]["hold"] - hold
            else:
                setup = max(arc(models["ss"], name, "rising_edge", load)) * sdc["derate"]["late"]
                hold = min(arc(models["ff"], name, "rising_edge", load)) * sdc["derate"]["early"]
                left_setup = period + mean_ss - budget - sdc["uncertainty"]["setup"] - setup
                left_hold = hold - sdc["uncertainty"]["hold"] - mean_ff - sdc["delay"].get((name, "min"), 0.0)
            slacks = []
            for key in (("ss", "max"), ("ff", "min")):
                value = flat[(mode, key[0])].get((name, key[1]))
                if value is None:
                    sys.exit(f"{group}: {name} has no {key[1]} path at {key[0]} in flat timing")
                slacks.append(value)
            rows.append((name, setup, left_setup, slacks[0], hold, left_hold, slacks[1]))
        worst_setup = min(rows, key=lambda row: row[2])
        worst_hold = min(rows, key=lambda row: row[5])
        if direction == "output":
            setup_text = (f"clock-to-output {worst_setup[1] / sdc['derate']['late']:.1f},"
                          f" {worst_setup[1]:.1f} derated ({worst_setup[0]})")
            hold_text = (f"early clock-to-output {worst_hold[4] / sdc['derate']['early']:.1f},"
                         f" {worst_hold[4]:.1f} derated ({worst_hold[0]})")
        else:
            setup_text = f"setup {worst_setup[1]:.1f} ({worst_setup[0]})"
            hold_text = f"hold {worst_hold[4]:.1f} ({worst_hold[0]})"
        print(f"{group:16} {mode:6} {budget:6.0f}  {setup_text}  left {worst_setup[2]:.1f}"
              f"  flat {min(row[3] for row in rows):.1f}  |  {hold_text}  left {worst_hold[5]:.1f}"
              f"  flat {min(row[6] for row in rows):.1f}")


if __name__ == "__main__":
    main()
