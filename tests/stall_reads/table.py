import pathlib
import re
import sys

MACROS = ([f"u_acc_ram_{i}" for i in range(4)] + [f"u_cov_ram_{i}" for i in range(8)]
          + ["u_sub_ram_0", "u_sub_ram_1", "u_seed_ram"])
LINE = re.compile(r"\.(u_\w+)\.u_port\.u_stall_reads reads (\d+) stalls (\d+) on_read (\d+) "
                  r"covered (\d+) gated (\d+) longest (\d+) nearest (-?\d+)$")


def main():
    runs = [line.split("\t", 1) for line in pathlib.Path(sys.argv[1]).read_text().splitlines()]
    counts = pathlib.Path(sys.argv[2])
    table = {}
    for label, _ in runs:
        path = counts / f"{label}.txt"
        found = {}
        if path.exists():
            for line in path.read_text().splitlines():
                match = LINE.search(line)
                if not match:
                    sys.exit(f"table: {path}: unparsed line: {line}")
                found[match.group(1)] = [int(value) for value in match.groups()[1:]]
        if sorted(found) != sorted(MACROS):
            sys.exit(f"table: {path}: {len(found)} of the 15 wrappers reported")
        table[label] = found

    for label, plusargs in runs:
        print(f"{label}  {plusargs}")
    print()
    print("Stalls of two cycles or more that begin on a read (nearest stall start after a read's data cycle, in cycles)")
    print(f"{'macro':<12}" + "".join(f"{label:>13}" for label, _ in runs) + f"{'all runs (gated)':>18}")
    missing = []
    for macro in MACROS:
        cells = []
        total = 0
        gated_total = 0
        for label, _ in runs:
            reads, stalls, on_read, covered, gated, longest, nearest = table[label][macro]
            total += covered
            gated_total += gated
            shown = "-" if nearest < 0 else str(nearest)
            cells.append(f"{covered:>6} ({shown:>4})")
        if total == 0:
            missing.append(macro)
        print(f"{macro:<12}" + "".join(f"{cell:>13}" for cell in cells) + f"{total:>12} ({gated_total})")
    print()
    for label, _ in runs:
        row = table[label]
        stalls = row[MACROS[0]][1]
        done = sum(1 for macro in MACROS if row[macro][3] > 0)
        print(f"{label}: {stalls} stalls, {done} of 15 macros covered")
    if missing:
        print(f"FAIL no stall of two cycles or more on a read of {', '.join(missing)}")
        return 1
    print("PASS every macro has a stall of two cycles or more on a read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
