#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

# Keys that a speed grade may change: the clock's period and the SDC that sets it. A revision on a
# patched copy of the sources may change only its SDC paths, once the copy's folder is read as the
# released folder.
GRADE_KEYS = {("clocks", "*", "period_ns"), ("clocks", "*", "target_ns"), ("flow", "sdc")}
REVISION_KEYS = {("flow", "sdc")}


def flatten(value, path=()):
    if isinstance(value, dict):
        for key in value:
            yield from flatten(value[key], path + (key,))
    elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
        for index, item in enumerate(value):
            yield from flatten(item, path + (index,))
    else:
        yield path, value


def free(path, keys):
    pattern = tuple("*" if isinstance(part, int) else part for part in path)
    return pattern in keys


def in_folder(value, released_folder, copy_folder):
    if isinstance(value, str):
        return value.replace(copy_folder, released_folder)
    if isinstance(value, list):
        return [in_folder(item, released_folder, copy_folder) for item in value]
    if isinstance(value, dict):
        return {key: in_folder(item, released_folder, copy_folder) for key, item in value.items()}
    return value


def differences(released, grade, keys=GRADE_KEYS):
    old = dict(flatten(released))
    new = dict(flatten(grade))
    found = []
    for path in sorted(set(old) | set(new), key=str):
        if free(path, keys):
            if path not in old or path not in new:
                found.append(f"{'.'.join(map(str, path))} is missing")
            continue
        if old.get(path, "<missing>") != new.get(path, "<missing>"):
            found.append(f"{'.'.join(map(str, path))}: {old.get(path, '<missing>')!r} against {new.get(path, '<missing>')!r}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs=2, action="append", default=[], metavar=("RELEASED", "GRADE"))
    parser.add_argument("--copy", nargs=4, action="append", default=[],
                        metavar=("RELEASED", "REVISION", "RELEASED_FOLDER", "COPY_FOLDER"))
    parser.add_argument("--extra-bench", nargs=2, action="append", default=[], metavar=("RELEASED", "GRADE"))
    args = parser.parse_args()
    if not args.design and not args.copy:
        sys.exit("DESIGN FAIL: no design files to compare")

    failed = False
    for released, grade in args.design:
        found = differences(json.load(open(released)), json.load(open(grade)))
        for line in found:
            print(f"DESIGN FAIL {grade}: {line}")
        failed |= bool(found)
        if not found:
            print(f"design {grade} equals {released} but for the clock period and its SDC")

    for released, revision, released_folder, copy_folder in args.copy:
        if not copy_folder:
            sys.exit("DESIGN FAIL: no folder given for the copy")
        text = json.load(open(revision))
        if copy_folder not in json.dumps(text):
            print(f"DESIGN FAIL {revision}: nothing is read from {copy_folder}")
            failed = True
        found = differences(json.load(open(released)), in_folder(text, released_folder, copy_folder), REVISION_KEYS)
        for line in found:
            print(f"DESIGN FAIL {revision}: {line}")
        failed |= bool(found)
        if not found:
            print(f"design {revision} equals {released} but for the folder {copy_folder} and its SDC paths")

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
