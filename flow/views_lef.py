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

    with open(arguments.output, "w") as handle:
        handle.writelines(kept)
    print(", ".join(f"{count} obstruction shapes dropped on {layer}" for layer, count in dropped.items()))


if __name__ == "__main__":
    main()
