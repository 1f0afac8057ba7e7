#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT = 0.28
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_masters(path):
    """The master of each component, and whether the component is a spare cell."""
    masters = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.append((words[2], words[1].startswith("spare_")))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a DEF by threshold voltage and hold the SLVT share.")
    parser.add_argument("def_file")
    parser.add_argument("--targets", help="write the target line to this file")
    args = parser.parse_args()

    faults = []
    masters = read_masters(args.def_file)

    # COUNT BY FLAVOUR
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    spares = dict.fromkeys(FLAVOURS.values(), 0)
    physical = macros = 0
    unknown = []
    for master, spare in masters:
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        if master.startswith("fakeram"):
            macros += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
            if spare:
                spares[FLAVOURS[match.group(1)]] += 1
        else:
            unknown.append(master)

    # The share is held with the spare cells in, since they are placed cells of the design; the
    # share without them is printed beside it.
    cells = sum(counts.values())
    spare_cells = sum(spares.values())
    print(f"{len(masters)} components: {cells} cells ({spare_cells} of them spares), {physical} fill, decap and tap cells,"
          f" {macros} macros")
    print(f"{'':4} {'cells':>7} {'share':>7} {'spares':>7} {'share without spares':>21}")
    for flavour, count in counts.items():
        print(f"{flavour:4} {count:7d} {count / max(cells, 1):7.2%} {spares[flavour]:7d}"
              f" {(count - spares[flavour]) / max(cells - spare_cells, 1):21.2%}")
    if unknown:
        faults.append(f"{len(unknown)} cells of no known flavour, such as {sorted(set(unknown))[:3]}")
    if cells == 0:
        faults.append("no standard cells found")

    # SLVT SHARE
    share = counts["SLVT"] / cells if cells else 1.0
    if share > SLVT_LIMIT:
        faults.append(f"SLVT share {share:.2%} above {SLVT_LIMIT:.0%}")

    for fault in faults:
        print("FAIL", fault)
    status = "FAIL" if faults else "PASS"
    print("vt check:", status)
    if args.targets:
        with open(args.targets, "a") as targets:
            targets.write(f"slvt_share {share:.2%} {SLVT_LIMIT:.0%} {status}\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
