#!/usr/bin/env python3
"""The spare cells of a database by unit, set, kind, Vt, place and tie net, from its spare listing."""
import argparse
import collections
import glob
import gzip
import re
import sys

VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def tied_leakage(paths, masters):
    """Leakage in pW of each master with every input low, as its set ties them, from Liberty at TT."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in masters:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            chosen = None
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                value = re.search(r"value\s*:\s*\"?([-\d.eE+]+)", group.group(1))
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", group.group(1))
                if not value:
                    continue
                if when is None:
                    chosen = chosen if chosen is not None else float(value.group(1))
                    continue
                expression = re.sub(r"\b[A-Za-z_]\w*\b", "False", when.group(1))
                expression = expression.replace("!", " not ").replace("&", " and ").replace("*", " and ")
                expression = expression.replace("|", " or ").replace("+", " or ")
                if eval(expression, {"__builtins__": {}}, {}):
                    chosen = float(value.group(1))
            if chosen is None:
                cell = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
                chosen = float(cell.group(1)) if cell else None
            if chosen is not None:
                leakage[name] = chosen
    return leakage


def read_used(path):
    """The spare cells that an ECO's mapping (flow/eco_spares.py) wires, or None on an unparsed line."""
    words_per_line = {"use": 10, "connect": 4, "endpoint": 4, "tap": 6, "summary": 9}
    used = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words_per_line.get(words[0]) != len(words):
                print(f"unparsed line in {path}: {line.strip()}")
                return None
            if words[0] in ("use", "connect"):
                used.add(words[1])
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="spare listing written by flow/spares_list.tcl")
    parser.add_argument("--out", required=True, help="the table, as CSV")
    parser.add_argument("--liberty", required=True, help="glob of the TT Liberty files of the cells")
    parser.add_argument("--used", help="spare mapping of an ECO, to mark each cell used or free")
    args = parser.parse_args()

    rows = []
    ties = {}
    with open(args.listing) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 4:
                ties[words[1]] = int(words[3])
                continue
            if words[0] != "cell" or len(words) != 8:
                print(f"unparsed line: {line.strip()}")
                return 1
            name, master, x, y = words[1], words[2], float(words[3]), float(words[4])
            match = re.fullmatch(r"spare_(\w+?)_(\d+)_(\w+)", name)
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not match or not vt:
                print(f"not a spare of the plan: {name} {master}")
                return 1
            unit, number, kind = match.groups()
            rows.append((unit, f"spare_{unit}_{number}", kind, master, VT_NAMES[vt.group(1)], x, y,
                         f"spare_{unit}_{number}_tie"))
    if not rows:
        print("no spare cells in the listing")
        return 1
    missing = sorted({row[7] for row in rows} - set(ties))
    if missing:
        print(f"tie nets missing from the listing: {missing[:3]}")
        return 1

    rows.sort(key=lambda row: (row[0], row[1], row[5]))
    used = None
    if args.used:
        used = read_used(args.used)
        if used is None:
            return 1
        unknown = sorted(used - {f"{row[1]}_{row[2]}" for row in rows})
        if not used:
            print(f"the mapping {args.used} uses no spare cell")
            return 1
        if unknown:
            print(f"the mapping {args.used} uses cells that are not in the listing: {unknown[:3]}")
            return 1
    with open(args.out, "w") as out:
        out.write("# Spare cells of the routed design, written by make spare-table (flow/spare_table.py); tie_net is"
                  " the set's tie net, driven by its TIELOx1." +
                  ("" if used is None else f" state is used where the mapping {args.used} wires the cell.") + "\n")
        out.write("unit,set,kind,master,vt,x_um,y_um,tie_net" + ("" if used is None else ",state") + "\n")
        for row in rows:
            line = "{},{},{},{},{},{:.3f},{:.3f},{}".format(*row)
            if used is not None:
                line += ",used" if f"{row[1]}_{row[2]}" in used else ",free"
            out.write(line + "\n")

    masters = {row[3] for row in rows}
    leakage = tied_leakage(sorted(glob.glob(args.liberty)), masters)
    unknown = sorted(masters - set(leakage))
    if unknown:
        print(f"no TT leakage found for {unknown[:3]}")
        return 1
    by_unit = collections.defaultdict(lambda: [set(), 0, None, 0.0, 0])
    for unit, label, kind, master, vt, x, y, tie in rows:
        entry = by_unit[unit]
        entry[0].add(label)
        entry[1] += 1
        entry[2] = vt
        entry[3] += leakage[master]
        entry[4] += used is not None and f"{label}_{kind}" in used
    states = f" {'used':>5} {'free':>5}" if used is not None else ""
    print(f"{'unit':12} {'sets':>5} {'cells':>6}{states} {'vt':5} {'leakage_TT_nW':>14}")
    for unit in sorted(by_unit):
        sets, cells, vt, power, taken = by_unit[unit]
        states = f" {taken:5d} {cells - taken:5d}" if used is not None else ""
        print(f"{unit:12} {len(sets):5d} {cells:6d}{states} {vt:5} {power / 1000:14.2f}")
    total = sum(e[3] for e in by_unit.values())
    taken = sum(e[4] for e in by_unit.values())
    states = f" {taken:5d} {len(rows) - taken:5d}" if used is not None else ""
    sets = sum(len(e[0]) for e in by_unit.values())
    print(f"{'all':12} {sets:5d} {len(rows):6d}{states} {'':5} {total / 1000:14.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
