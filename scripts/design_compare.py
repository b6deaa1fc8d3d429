#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

# Keys that a speed grade may change: the clock's period and the SDC that sets it.
GRADE_KEYS = {("clocks", "*", "period_ns"), ("clocks", "*", "target_ns"), ("flow", "sdc")}


def flatten(value, path=()):
    if isinstance(value, dict):
        for key in value:
            yield from flatten(value[key], path + (key,))
    elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        for index, item in enumerate(value):
            yield from flatten(item, path + (index,))
    else:
        yield path, value


def graded(path):
    pattern = tuple("*" if isinstance(part, int) else part for part in path)
    return pattern in GRADE_KEYS


def differences(released, grade):
    old = dict(flatten(released))
    new = dict(flatten(grade))
    found = []
    for path in sorted(set(old) | set(new), key=str):
        if graded(path):
            if path not in old or path not in new:
                found.append(f"{'.'.join(map(str, path))} is missing")
            continue
        if old.get(path, "<missing>") != new.get(path, "<missing>"):
            found.append(f"{'.'.join(map(str, path))}: {old.get(path, '<missing>')!r} against {new.get(path, '<missing>')!r}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs=2, action="append", default=[], metavar=("RELEASED", "GRADE"))
    parser.add_argument("--extra-bench", nargs=2, action="append", default=[], metavar=("RELEASED", "GRADE"))
    args = parser.parse_args()
    if not args.design:
        sys.exit("DESIGN FAIL: no design files to compare")

    failed = False
    for released, grade in args.design:
        found = differences(json.load(open(released)), json.load(open(grade)))
        for line in found:
            print(f"DESIGN FAIL {grade}: {line}")
        failed |= bool(found)
        if not found:
            print(f"design {grade} equals {released} but for the clock period and its SDC")

    # The lane's configuration carries the top-level testbench as its extra bench.
    for released, grade in args.extra_bench:
        old = tomllib.load(open(released, "rb")).get("extra_bench")
        new = tomllib.load(open(grade, "rb")).get("extra_bench")
        if not old:
            print(f"DESIGN FAIL {released}: no extra bench")
            failed = True
        elif old != new:
            print(f"DESIGN FAIL {grade}: its extra bench differs from that of {released}")
            failed = True
        else:
            print(f"extra bench of {grade} equals that of {released}")

    if failed:
        sys.exit(1)
    print("DESIGN PASS")


if __name__ == "__main__":
    main()
