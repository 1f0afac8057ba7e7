#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Takes the obstructions off layers that hold only supply pins.")
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--clear", nargs="+", required=True, help="layers to leave without obstructions")
    arguments = parser.parse_args()

    kept = []
    dropped = {layer: 0 for layer in arguments.clear}
    in_obstructions = False
    layer = None
    with open(arguments.abstract) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["OBS"]:
                in_obstructions = True
            elif in_obstructions and words == ["END"]:
                in_obstructions = False
            elif in_obstructions and words:
                if words[-1] != ";":
                    sys.exit(f"{arguments.abstract}:{number}: obstruction statement not on one line")
                if words[0] == "LAYER":
                    layer = words[1]
                if layer in dropped:
                    dropped[layer] += words[0] != "LAYER"
                    continue
            kept.append(line)

    # SUPPLY PINS LAST
    # The abstract writer lists pins in the database's order, which differs between a database
    # built by the flow and one read from DEF (a metal-only ECO). Supply pins go after the signal
    # pins, so that the LEF of an unchanged outline stays the same byte for byte.
    blocks, current, supply = [], None, []
    for line in kept:
        words = line.split()
        if current is None and len(words) == 2 and words[0] == "PIN" and line.startswith("  PIN"):
            current = [line]
            continue
        if current is not None:
            current.append(line)
            if words == ["END", current[0].split()[1]]:
                is_supply = any(w.split()[:2] in (["USE", "POWER"], ["USE", "GROUND"]) for w in current)
                (supply if is_supply else blocks).append(("pin", current))
                current = None
            continue
        blocks.append(("line", [line]))
    if current is not None:
        sys.exit(f"{arguments.abstract}: pin {current[0].split()[1]} has no END")
    last_pin = max((index for index, (kind, _) in enumerate(blocks) if kind == "pin"), default=None)
    if supply and last_pin is None:
        sys.exit(f"{arguments.abstract}: supply pins but no signal pin")
    if supply:
        blocks[last_pin + 1:last_pin + 1] = supply
    kept = [line for _, lines in blocks for line in lines]

    with open(arguments.output, "w") as handle:
        handle.writelines(kept)
    print(", ".join(f"{count} obstruction shapes dropped on {layer}" for layer, count in dropped.items()))


if __name__ == "__main__":
    main()
