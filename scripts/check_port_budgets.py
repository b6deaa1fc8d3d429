#!/usr/bin/env python3
"""Hold every lane port's flat figures, in every placement, mode and corner, to the lane's budgets."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict


class CheckError(Exception):
    pass


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


# BUDGETS
# The '*' entry of a mode holds every port, and a named entry that matches a port replaces it for
# that port. The lane's constraints meet every entry that matches, so where several match, the
# flat figure may reach the widest of them. Figures are in ps here.
def read_budgets(path):
    with open(path, "rb") as file:
        entries = tomllib.load(file).get("timing", {}).get("port", [])
    if not entries:
        raise CheckError(f"{path} has no [[timing.port]] entries")
    return entries


def budget(entries, mode, port, key):
    """(least, most) in ps for one port in one mode, or None if no entry gives one."""
    found = [entry for entry in entries if mode in entry.get("modes", [mode]) and key in entry]
    default = [entry[key] for entry in found if entry["name"] == "*"]
    own = [entry[key] for entry in found if entry["name"] != "*" and fnmatch.fnmatchcase(port, entry["name"])]
    chosen = own or default
    if not chosen:
        return None
    for value in chosen:
        if len(value) != 2 or not all(isinstance(number, (int, float)) for number in value):
            raise CheckError(f"budget {key} = {value} for {port} is not [min, max]")
    return (min(value[0] for value in chosen) * 1000, max(value[1] for value in chosen) * 1000)


# PORTS
def lef_ports(path, macro):
    """Signal pins of the lane's abstract with their directions."""
    ports = {}
    inside = False
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["PIN"]:
                name = words[1]
                ports[name] = {"direction": None, "use": "SIGNAL"}
            elif inside and name and words[:1] == ["DIRECTION"]:
                ports[name]["direction"] = words[1].lower()
            elif inside and name and words[:1] == ["USE"]:
                ports[name]["use"] = words[1]
    if not ports:
        raise CheckError(f"{path} has no pins of {macro}")
    return {name: port["direction"] for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}


def read_table(path, lanes):
    rows = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != ["lane", "port", "direction", "max", "min"]:
        raise CheckError(f"{path}: header is not 'lane port direction max min'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError(f"{len(fields)} fields")
            lane, port, direction = fields[:3]
            late, early = float(fields[3]), float(fields[4])
            if not (math.isfinite(late) and math.isfinite(early)):
                raise ValueError("figure not finite")
            if lane not in lanes or direction not in ("input", "output"):
                raise ValueError(f"lane {lane} or direction {direction} unknown")
        except ValueError as error:
            raise CheckError(f"{path}:{number}: cannot read '{line}' ({error})")
        if (lane, port) in rows:
            raise CheckError(f"{path}:{number}: {lane} {port} given twice")
        rows[(lane, port)] = (direction, late, early)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", required=True, help="the lane's sign-off configuration")
    parser.add_argument("--lef", required=True, help="the lane's abstract")
    parser.add_argument("--macro", default="ops_lane")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, which have no budget")
    parser.add_argument("--lanes", nargs="+", default=[f"u_lane{k}" for k in range(4)])
    parser.add_argument("--table", action="append", default=[], metavar="MODE:CORNER:PATH")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()

    failures = 0
    try:
        entries = read_budgets(arguments.budgets)
        ports = lef_ports(arguments.lef, arguments.macro)
        for clock in arguments.clock:
            if ports.pop(clock, None) is None:
                raise CheckError(f"clock {clock} is no pin of {arguments.macro}")
        tables = {}
        for item in arguments.table:
            mode, corner, path = item.split(":", 2)
            tables[(mode, corner)] = path
        modes = sorted({mode for entry in entries for mode in entry.get("modes", [])})
        missing = [f"{mode} {corner}" for mode in modes for corner in arguments.corners if (mode, corner) not in tables]
        if missing:
            raise CheckError(f"no flat port table for {missing}")

        # Margins are positive inside the budget: the budget's max less the flat max, and the flat
        # min less the budget's min, for inputs and outputs alike.
        print(f"{'mode':<6} {'corner':<6} {'port':<14} {'dir':<6} {'budget, ps':>14} {'flat max':>9} {'flat min':>9}"
              f" {'max margin':>10} {'min margin':>10} worst")
        for (mode, corner), path in sorted(tables.items()):
            rows = read_table(path, arguments.lanes)
            classes = defaultdict(lambda: {"max": -math.inf, "min": math.inf, "max_margin": math.inf,
                                           "min_margin": math.inf, "least": math.inf, "worst": "",
                                           "budget": None, "direction": ""})
            for port, direction in sorted(ports.items()):
                key = "input_ns" if direction == "input" else "output_ns"
                limits = budget(entries, mode, port, key)
                for lane in arguments.lanes:
                    problem = None
                    row = rows.pop((lane, port), None)
                    if limits is None:
                        problem = f"no {key} budget in mode {mode}"
                    elif row is None:
                        problem = "not in the flat table"
                    elif row[0] != direction:
                        problem = f"is {row[0]} in the table, {direction} in the abstract"
                    else:
                        _, late, early = row
                        entry = classes[bus(port)]
                        entry["direction"], entry["budget"] = direction, limits
                        entry["max"], entry["min"] = max(entry["max"], late), min(entry["min"], early)
                        for side, margin in (("max", limits[1] - late), ("min", early - limits[0])):
                            entry[f"{side}_margin"] = min(entry[f"{side}_margin"], margin)
                            if margin < entry["least"]:
                                entry["least"], entry["worst"] = margin, f"{lane} {port} {side}"
                            if margin < 0:
                                figure = late if side == "max" else early
                                bound = limits[1] if side == "max" else limits[0]
                                problem = f"{direction} {side} {figure:.1f} ps outside its budget {bound:.0f} ps"
                    if problem:
                        failures += 1
                        print(f"BUDGET FAIL {mode} {corner} {lane} {port}: {problem}")
            for (lane, port), _ in sorted(rows.items()):
                failures += 1
                print(f"BUDGET FAIL {mode} {corner} {lane} {port}: in the flat table but no pin of {arguments.macro}")
            for name, entry in sorted(classes.items()):
                low, high = entry["budget"]
                print(f"{mode:<6} {corner:<6} {name:<14} {entry['direction']:<6} {f'{low:.0f} / {high:.0f}':>14}"
                      f" {entry['max']:9.1f} {entry['min']:9.1f} {entry['max_margin']:10.1f} {entry['min_margin']:10.1f}"
                      f" {entry['worst']}")
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"BUDGET FAIL check could not run: {type(error).__name__}: {error}")
        return 1

    if failures:
        print(f"BUDGET FAIL {failures} port figures outside their budgets or missing")
        return 1
    print(f"BUDGET PASS {len(ports)} ports of {len(arguments.lanes)} lanes in {len(tables)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
