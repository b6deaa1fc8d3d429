#!/usr/bin/env python3
"""Lane port budgets for all four placements from the flat timing's port tables."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="flat_ports_func_CORNER.tsv files")
    parser.add_argument("--margin", type=float, default=10.0, help="ps added on the safe side")
    parser.add_argument("--step", type=float, default=10.0, help="budgets are rounded outward to this step")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Worst over lanes, corners and the bits of a bus. A lane may assume an input arrives no later
    # than its max and no earlier than its min; an output's max is the most that the outside takes
    # after the pin, and its min the least.
    found = defaultdict(lambda: {"max": -math.inf, "min": math.inf, "lanes": set(), "direction": ""})
    for path in args.tables:
        with open(path) as file:
            for row in csv.DictReader(file, delimiter="\t"):
                entry = found[bus(row["port"])]
                entry["direction"] = row["direction"]
                entry["max"] = max(entry["max"], float(row["max"]))
                entry["min"] = min(entry["min"], float(row["min"]))
                entry["lanes"].add(row["lane"])
    if not found:
        sys.exit("no lane ports in the tables")

    with open(args.out, "w") as out:
        out.write(f"{'port':<16} {'dir':<6} {'flat max':>9} {'flat min':>9} {'budget max':>11} {'budget min':>11} lanes\n")
        for name in sorted(found):
            entry = found[name]
            budget_max = math.ceil((entry["max"] + args.margin) / args.step) * args.step
            budget_min = math.floor((entry["min"] - args.margin) / args.step) * args.step
            out.write(f"{name:<16} {entry['direction']:<6} {entry['max']:9.1f} {entry['min']:9.1f} "
                      f"{budget_max:11.0f} {budget_min:11.0f} {len(entry['lanes'])}\n")
    with open(args.out) as file:
        print(file.read(), end="")


if __name__ == "__main__":
    main()
