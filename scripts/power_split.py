#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys

CLASSES = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]


def kind_of(name, master):
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"(clkbuf|clock_|sram_clock_buffer)", name):
        return "clock tree buffers"
    if re.match(r"(S?DFF|SDF|DHL|DLL)", master):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    return "other logic"


def table(title, rows, header=("Item", "mW")):
    width = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in width)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, width)), rule]
    lines += ["  ".join(str(cell).ljust(w) for cell, w in zip(row, width)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a power run")
    parser.add_argument("--units", type=int, default=12, help="units listed by power")
    args = parser.parse_args()

    try:
        figures = json.load(open(f"{args.run}/report.json"))["figures"]
        instances = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    except (OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"POWER SPLIT FAIL: {error}")
    missing = [name for name in ["power_mw"] + [f"{c}_power_mw" for c in CLASSES] if name not in figures]
    if missing or not instances:
        sys.exit(f"POWER SPLIT FAIL: no {', '.join(missing) or 'instances'} in {args.run}")

    total = figures["power_mw"]
    print(table("By class", [(c, f"{figures[f'{c}_power_mw']:.3f}") for c in CLASSES] + [("total", f"{total:.3f}")]))

    kinds = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    sram = collections.Counter()
    for row in instances:
        try:
            internal, switching, leakage, power = (float(row[key]) * 1e3 for key in
                                                   ("internal_w", "switching_w", "leakage_w", "total_w"))
        except (KeyError, ValueError):
            sys.exit(f"POWER SPLIT FAIL: cannot read the row {row}")
        kind = kind_of(row["instance"], row["cell"])
        if kind == "SRAM":
            sram["clock pins (internal)"] += internal
            sram["data pins (switching)"] += switching
            sram["leakage"] += leakage
            counts["SRAM"] += 1
            continue
        kinds[kind] += power
        if power > 0:
            counts[kind] += 1
        unit = row["instance"].split(".")[0] if "." in row["instance"] else "(unnamed top-level cells)"
        units[unit] += power

    cells = sum(kinds.values()) + sum(sram.values())
    print(table(f"SRAMs ({counts['SRAM']} macros, Liberty only)", [(k, f"{v:.3f}") for k, v in sram.items()]))
    rows = [(k, counts[k], f"{v:.3f}") for k, v in kinds.most_common()]
    rows.append(("SRAM estimates and hardened blocks", "", f"{total - cells:.3f}"))
    print(table("By kind", rows, ("Kind", "Cells", "mW")))
    print(table("Cells by unit (SRAMs apart)", [(k, f"{v:.3f}") for k, v in units.most_common(args.units)], ("Unit", "mW")))


if __name__ == "__main__":
    main()
