#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}


class CheckError(Exception):
    pass


# LEF MACROS
# Each master's class and size. Fill, decap and tap cells carry no logic and are left out.

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "subclass": "", "area": 0.0, "file": path}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1].rstrip(";")
                    masters[name]["subclass"] = words[2].rstrip(";") if len(words) > 2 else ""
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def is_logic_cell(master):
    return master["class"] == "CORE" and master["subclass"] not in PHYSICAL_CLASSES


# INSTANCES
# From a DEF's COMPONENTS section or from the instance statements of a structural netlist.

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.MULTILINE | re.DOTALL)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    instances = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component {statement.strip()[:80]!r}")
        instances.append((words[1], words[2]))
    if len(instances) != int(section.group(1)):
        raise CheckError(f"{path}: {len(instances)} components read, {section.group(1)} declared")
    return instances


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.DOTALL))
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    instances = []
    for statement in modules[top].split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"):
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.DOTALL)
        if not match:
            raise CheckError(f"{path}: cannot read statement {statement.strip()[:80]!r}")
        instances.append((match.group(2), match.group(1)))
    return instances


def read_instances(path, top):
    if path.endswith(".def"):
        return read_def(path)
    return read_netlist(path, top)


def classify(instances, masters, blocks):
    cells = []
    unknown = set()
    for name, master in instances:
        if master in blocks:
            continue
        if master not in masters:
            unknown.add(master)
            continue
        if is_logic_cell(masters[master]):
            cells.append((name, master))
    if unknown:
        raise CheckError(f"masters in no LEF: {', '.join(sorted(unknown)[:10])}")
    if not cells:
        raise CheckError("no standard cells found")
    return cells


def common_arguments(parser):
    parser.add_argument("design", help="DEF or structural Verilog netlist of one level")
    parser.add_argument("--top", help="module to count in a netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block, counted at its own level")


def main():
    parser = argparse.ArgumentParser()
    common_arguments(parser)
    parser.add_argument("--slvt", default=r"_ASAP7_75t_SL$", help="pattern of SLVT master names")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()
    try:
        masters = read_lef(args.lef)
        cells = classify(read_instances(args.design, args.top), masters, set(args.block))
    except (OSError, CheckError) as error:
        print(f"VT MIX FAIL: {args.design}: {error}")
        return 1

    counts = {}
    for _, master in cells:
        flavour = master.rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    slvt = sum(1 for _, master in cells if re.search(args.slvt, master))
    share = 100.0 * slvt / len(cells)
    print(f"vt mix: {args.design}: {len(cells)} cells, " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT MIX {verdict}: {args.design}: {slvt} of {len(cells)} cells SLVT ({share:.1f}%), limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
