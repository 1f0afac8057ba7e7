#!/usr/bin/env python3
import argparse
import sys


def read_checks(path):
    checks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in ("PASS", "FAIL"):
                checks[words[1]] = (words[0], " ".join(words[2:]))
    return checks


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Judges the route gate's checks against the pending list.")
    parser.add_argument("report")
    parser.add_argument("pending")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    checks = read_checks(arguments.report)
    # Keys with a colon belong to sign-off; of the others only those that name a check of the gate count here.
    pending = {key for key in read_pending(arguments.pending) if ":" not in key and key in checks}

    lines = []
    failures = 0
    for name, (verdict, figure) in checks.items():
        if verdict == "FAIL" and name in pending:
            lines.append(f"PENDING {name} {figure}")
        elif verdict == "FAIL":
            lines.append(f"FAIL    {name} {figure}")
            failures += 1
        elif name in pending:
            lines.append(f"STALE   {name} {figure} (passes, so its pending row must go)")
            failures += 1
    if not checks:
        lines.append("FAIL    no checks in the report")
        failures += 1
    passed = sum(verdict == "PASS" for verdict, _ in checks.values())
    lines.append(f"route gate: {passed} of {len(checks)} checks pass, {failures} failures"
                 f" ({'fails' if failures else 'passes'})")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
