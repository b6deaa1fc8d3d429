#!/usr/bin/env python3
"""Plant each fault of a list in a copy of one source file and run bench runs on every copy.

The unchanged source must pass every run, and each fault must fail at least one. A run that ends
without the bench's verdict (a build error, a crash or a time-out) decides nothing, so it fails the
check, as does a fault whose text does not stand exactly once in the source.
"""
import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time


def fail(message):
    print(f"FAULTS FAIL: {message}")
    sys.exit(1)


def read_faults(path):
    faults = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0] or not fields[1]:
            fail(f"{path}:{number} is not a name, a text and its replacement, separated by tabs")
        name, old, new = (field.replace("\\n", "\n") for field in fields)
        faults.setdefault(name, []).append((old, new))
    if not faults:
        fail(f"{path} lists no fault")
    return faults


def plant(text, edits, name):
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"fault {name}: {old!r} stands {text.count(old)} times in the source, not once")
        text = text.replace(old, new)
    return text


def verdict(log):
    """pass, caught or undecided, from the bench's own last word."""
    lines = [line for line in open(log, errors="replace").read().splitlines() if line.strip()]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "caught"
    words = [line for line in lines if line.startswith("BENCH ")]
    if words and words[-1] == "BENCH PASS" and not any(line.startswith("ERROR") for line in lines):
        return "pass"
    return "undecided"


def run(simulate, filelist, plusargs, log, timeout):
    command = shlex.split(simulate.replace("{filelist}", filelist)) + shlex.split(plusargs)
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nTIME-OUT after {timeout} s\n")
            return "undecided", time.time() - start
    result = verdict(log)
    if status != 0 and result == "pass":
        result = "undecided"
    return result, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the file that takes the faults")
    parser.add_argument("--filelist", required=True, help="the bench's file list, which names the source once")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--design", required=True, help="design file whose bench runs are chosen from")
    parser.add_argument("--run", action="append", required=True,
                        help="start of one of the design's bench runs (its plusargs)")
    parser.add_argument("--simulate", required=True, help="simulator command, with {filelist} for the list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = []
    for start in args.run:
        matches = [plusargs for plusargs in design["bench"]["plusargs"] if plusargs.startswith(start)]
        if len(matches) != 1:
            fail(f"{len(matches)} bench runs of {args.design} start with {start!r}, not one")
        runs.append(f"{matches[0]} {period}")

    source = os.path.abspath(args.source)
    text = open(source).read()
    files = open(args.filelist).read().splitlines()
    where = [index for index, path in enumerate(files) if os.path.abspath(path) == source]
    if len(where) != 1:
        fail(f"{args.filelist} names {source} {len(where)} times, not once")
    faults = read_faults(args.faults)

    os.makedirs(args.out, exist_ok=True)
    copies = {"none": text}
    for name, edits in faults.items():
        copies[name] = plant(text, edits, name)
        if copies[name] == text:
            fail(f"fault {name} leaves the source unchanged")
    jobs = []
    for name, copy in copies.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        planted = os.path.join(folder, os.path.basename(source))
        open(planted, "w").write(copy)
        listing = list(files)
        listing[where[0]] = planted
        filelist = os.path.join(folder, "files.f")
        open(filelist, "w").write("\n".join(listing) + "\n")
        for number, plusargs in enumerate(runs):
            jobs.append((name, number, filelist, plusargs, os.path.join(folder, f"run{number}.log")))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run, args.simulate, filelist, plusargs, log, args.timeout): (name, number, log)
                   for name, number, filelist, plusargs, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, number, log = futures[future]
            results[(name, number)] = future.result() + (log,)

    problems = []
    print(f"{'copy':32} " + " ".join(f"run{number:<9}" for number in range(len(runs))) + " result")
    for name in copies:
        row = [results[(name, number)] for number in range(len(runs))]
        states = [state for state, _, _ in row]
        if any(state == "undecided" for state in states):
            outcome = "undecided"
            problems.append(f"{name}: a run ended without a verdict ({', '.join(log for s, _, log in row if s == 'undecided')})")
        elif name == "none":
            outcome = "passes" if all(state == "pass" for state in states) else "fails"
            if outcome != "passes":
                problems.append("the unchanged source fails a run")
        else:
            outcome = "caught" if "caught" in states else "survived"
            if outcome == "survived":
                problems.append(f"fault {name} survived every run")
        print(f"{name:32} " + " ".join(f"{state:8} {seconds:4.0f}s"[:12].ljust(12) for state, seconds, _ in row)
              + f" {outcome}")
    for number, plusargs in enumerate(runs):
        print(f"run{number}: {plusargs}")
    if problems:
        fail("; ".join(problems))
    count = len(copies) - 1
    print(f"FAULTS PASS: {count} of {count} planted faults fail a bench run, and the unchanged source passes all {len(runs)}")


if __name__ == "__main__":
    main()
