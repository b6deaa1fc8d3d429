#!/usr/bin/env python3
import argparse
import re
import sys

CLASSES = ["lane", "ring_hop", "lane_to_spine", "spine_to_lane", "spine", "port", "clock_gate"]
HEADER = re.compile(r"^(\S+) (\S+): worst slack by class of path, and endpoints that fail, ps$")
CLASS_LINE = re.compile(r"^(setup|hold)\s+(\w+)\s+(?:(no paths)|(-?\d+(?:\.\d+)?)\s+\S+ -> \S+)$")
FAILING_LINE = re.compile(r"^(setup|hold)\s+failing endpoints (\d+)$")
ENABLES_LINE = re.compile(r"^clock_gate enables (\d+)$")


# REPORT
# Every line must be read. A class that the design must have and that shows no paths fails, as
# does a missing line, since either means that the report did not time what it should.

def check_report(path, required):
    failures = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines:
        return [f"{path}: empty report"]
    header = HEADER.match(lines[0])
    if not header:
        return [f"{path}: no header line"]
    mode = header.group(1)
    expected = set(required) | ({"scan_enable"} if mode == "shift" else set())

    classes = {}
    failing = {}
    enables = None
    for line in lines[1:]:
        match = CLASS_LINE.match(line)
        if match:
            check, name, none, slack = match.groups()
            if (check, name) in classes:
                failures.append(f"{path}: {line}  (class given twice)")
            classes[(check, name)] = None if none else float(slack)
            if none and name in expected:
                failures.append(f"{path}: {line}")
            elif not none and float(slack) < 0:
                failures.append(f"{path}: {line}")
            continue
        match = FAILING_LINE.match(line)
        if match:
            check, count = match.group(1), int(match.group(2))
            if check in failing:
                failures.append(f"{path}: {line}  (count given twice)")
            failing[check] = count
            if count > 0:
                failures.append(f"{path}: {line}")
            continue
        match = ENABLES_LINE.match(line)
        if match:
            enables = int(match.group(1))
            if enables == 0:
                failures.append(f"{path}: {line}  (no clock gate found)")
            continue
        failures.append(f"{path}: cannot read {line!r}")

    for check in ("setup", "hold"):
        for name in sorted(expected):
            if (check, name) not in classes:
                failures.append(f"{path}: no {check} line for class {name}")
        if check not in failing:
            failures.append(f"{path}: no {check} count of failing endpoints")
    if enables is None:
        failures.append(f"{path}: no count of clock gate enables")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing reports, one per mode and corner")
    parser.add_argument("--classes", default=" ".join(CLASSES), help="classes that must have paths")
    args = parser.parse_args()
    required = args.classes.split()

    failures = []
    for path in args.reports:
        try:
            failures += check_report(path, required)
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
    for failure in failures:
        print(f"FLAT TIMING FAIL: {failure}")
    if failures:
        return 1
    print(f"FLAT TIMING PASS: {len(args.reports)} reports, every class and endpoint meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
