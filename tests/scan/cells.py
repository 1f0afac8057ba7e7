#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

# Cells that the project models itself (clock gate) or that the kit models as macros.
OWN_MODELS = re.compile(r"^(ICG|fakeram)")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced Liberty group")


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        end = block_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end]


def expression(function):
    function = function.strip()
    if function in ("0", "1"):
        return "1'b" + function
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, body):
    inputs, outputs = [], []
    for pin, pin_body in groups(body, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
        if direction == "input":
            inputs.append(pin)
        else:
            outputs.append((pin, function.group(1) if function else None))

    lines = []
    ports = ["output " + pin for pin, _ in outputs] + ["input " + pin for pin in inputs]
    lines.append("module %s (%s);" % (name, ", ".join(ports)))

    for states, ff_body in groups(body, "ff"):
        state, complement = [part.strip() for part in states.split(",")]
        clock = re.search(r'clocked_on\s*:\s*"([^"]*)"', ff_body).group(1)
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff_body).group(1)
        if re.search(r"\b(clear|preset)\b", ff_body):
            raise ValueError("%s: flops with set or reset are not modelled" % name)
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (complement, state))
        lines.append("  always @(posedge %s) %s <= %s;" % (clock.strip(), state, expression(next_state)))

    if list(groups(body, "latch")) or "statetable" in body:
        raise ValueError("%s: latches are not modelled" % name)

    for pin, function in outputs:
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lib-dir", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # MASTERS IN USE
    netlist = args.netlist.read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.MULTILINE))
    wanted = {name for name in used if not OWN_MODELS.match(name)}

    # LIBERTY AT SS
    models = {}
    for path in sorted(args.lib_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        if not re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(LVT|SLVT|RVT)_", path.name):
            continue
        text = read_text(path)
        for name, body in groups(text, "cell"):
            if name in wanted and name not in models:
                models[name] = cell_model(name, body)

    # Physical-only cells (taps, fillers) have no Liberty view and no logic pins.
    for name in sorted(wanted - set(models)):
        if re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            models[name] = "module %s ();\nendmodule" % name

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("no model for " + ", ".join(missing))

    args.output.write_text("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print("cells: %d models written to %s" % (len(models), args.output))


if __name__ == "__main__":
    main()
