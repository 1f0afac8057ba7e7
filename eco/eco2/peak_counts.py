#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

BEAT_LINE = re.compile(r"[0-9a-fA-F]{17}")
END_MARKER = "f" * 17
COUNTS = range(5)


class CaseError(Exception):
    pass


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def read_reports(path):
    reports = []
    previous = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if ended:
                raise CaseError(f"{path}:{number}: line after the end marker")
            if text.lower() == END_MARKER:
                ended = True
                continue
            if not BEAT_LINE.fullmatch(text):
                raise CaseError(f"{path}:{number}: not a report beat: {text!r}")
            value = int(text, 16)
            tlast, data = value >> 64, value & ((1 << 64) - 1)
            beat = field(data, 62, 2)
            if value >> 65 or tlast != int(beat == 3):
                raise CaseError(f"{path}:{number}: TLAST {tlast} on beat {beat}")

            # A reset can cut a report, so a header may follow any beat.
            if beat == 0:
                reports.append({"line": number, "beats": [data]})
            elif previous is None or beat != previous + 1:
                raise CaseError(f"{path}:{number}: beat {beat} after beat {previous}")
            else:
                reports[-1]["beats"].append(data)
            previous = beat
    if not ended:
        raise CaseError(f"{path}: no end marker")
    return reports


def valid_peaks(report):
    beats = report["beats"]
    if len(beats) < 4:
        return None
    return sum(field(word, bit, 1) for word in beats[2:4] for bit in (61, 30))


def check_case(name, reports):
    problems = []
    rows = []
    for report in reports:
        header = report["beats"][0]
        row = {"case": name, "line": report["line"], "cell": field(header, 56, 6),
               "count": field(header, 16, 3), "partial": field(header, 52, 1),
               "no_seed": field(header, 53, 1), "valid": valid_peaks(report)}
        rows.append(row)
        where = f"{name} line {row['line']} cell {row['cell']}"
        if field(header, 19, 2):
            problems.append(f"{where}: bits [20:19] are {field(header, 19, 2)}")
        if row["count"] not in COUNTS:
            problems.append(f"{where}: count {row['count']} above 4")
        if (row["partial"] or row["no_seed"]) and row["count"]:
            problems.append(f"{where}: count {row['count']} on a cell without a spectrum")
        if row["valid"] is not None and row["valid"] != row["count"]:
            problems.append(f"{where}: count {row['count']}, beats 2 and 3 hold {row['valid']} peaks")
    return rows, problems


def status_text(row):
    flags = [label for key, label in (("partial", "partial"), ("no_seed", "no seeds")) if row[key]]
    if row["valid"] is None:
        flags.append("cut")
    return ", ".join(flags)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", help="folder of the top-level cases (NAME.exp)")
    parser.add_argument("--cells", action="store_true", help="list every report")
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.cases, "*.exp")))
    if not paths:
        print(f"FAIL no .exp files in {args.cases}")
        return 1

    # READ EVERY CASE
    rows = []
    problems = []
    for path in paths:
        name = os.path.basename(path)[:-4]
        try:
            reports = read_reports(path)
        except (CaseError, OSError, UnicodeDecodeError) as error:
            problems.append(str(error))
            continue
        case_rows, case_problems = check_case(name, reports)
        rows += case_rows
        problems += case_problems

    # COUNTS BY CASE
    print(f"{'case':12} {'reports':>7} " + " ".join(f"{'n=' + str(c):>4}" for c in COUNTS))
    for path in paths:
        name = os.path.basename(path)[:-4]
        counts = [row["count"] for row in rows if row["case"] == name]
        print(f"{name:12} {len(counts):7} " + " ".join(f"{counts.count(c):4}" for c in COUNTS))

    # CELL LIST
    print()
    listed = rows if args.cells else [row for row in rows if row["partial"] or row["no_seed"]]
    for row in listed:
        text = f"{row['case']:12} line {row['line']:4} cell {row['cell']:2} count {row['count']}"
        print(f"{text} {status_text(row)}".rstrip())

    # OVER ALL CASES
    seen = {row["count"] for row in rows}
    for count in COUNTS:
        if count not in seen:
            problems.append(f"no report with count {count}")
    if not any(row["partial"] for row in rows):
        problems.append("no partial cell")
    if not any(row["no_seed"] for row in rows):
        problems.append("no cell without seeds")

    print()
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"{'FAIL' if problems else 'PASS'} {len(rows)} reports in {len(paths)} cases")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
