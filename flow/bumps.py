#!/usr/bin/env python3
import argparse
import re
import sys

# BUMP MODEL
# VDD and VSS bumps of the modem top stand on two 50 um grids, offset by half a pitch in both
# directions and centred on the die. Each pad feeds the M9 straps of its own net that run under it.
PITCH = 50.0
PAD = 16.0
POINT_STEP = 4.0
LAYER = "M9"


def read_straps(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S).group(1)
    straps = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for x1, y1, x2, y2 in re.findall(rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x1 != x2:
                sys.exit(f"{net} has a {LAYER} strap that is not vertical")
            straps.setdefault(net, []).append((float(x1) / units, float(y1) / units, float(y2) / units))
    return die, straps


def grid(low, high, offset):
    count = int((high - low) // PITCH)
    start = low + (high - low - (count - 1) * PITCH) / 2 + offset
    return [start + PITCH * index for index in range(count) if low + PAD / 2 <= start + PITCH * index <= high - PAD / 2]


def main():
    parser = argparse.ArgumentParser(description="Print the power.sources of the bump model for the sign-off configuration.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    offsets = {"VDD": -PITCH / 4, "VSS": PITCH / 4}
    for net, offset in offsets.items():
        if net not in straps:
            sys.exit(f"no {LAYER} straps on {net}")
        points = []
        bumps = 0
        for bump_y in grid(die[1], die[3], offset):
            for bump_x in grid(die[0], die[2], offset):
                bumps += 1
                under = [strap for strap in straps[net] if abs(strap[0] - bump_x) <= PAD / 2]
                if not under:
                    sys.exit(f"{net} bump at ({bump_x:.2f}, {bump_y:.2f}) has no {LAYER} strap under its pad")
                for x, y_low, y_high in under:
                    steps = int(PAD / POINT_STEP)
                    for step in range(steps + 1):
                        y = bump_y - PAD / 2 + POINT_STEP * step
                        if y_low <= y <= y_high:
                            points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
        print(f"# {net}: {bumps} bumps, {len(points)} feed points")
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    sys.exit(main())
