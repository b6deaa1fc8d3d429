#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
import textwrap

EDGES = ("west", "east", "south", "north")
SUPPLY_USES = {"POWER", "GROUND"}


class TableError(Exception):
    pass


# DEF READING
# Only the header and the PINS section matter, so reading stops at END PINS.

def read_def(path):
    units = None
    die = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                lines.append(line)
    if units is None:
        raise TableError("no UNITS DISTANCE MICRONS line")
    if die is None or len(die) != 4:
        raise TableError("no rectangular DIEAREA")
    if not inside:
        raise TableError("no PINS section")
    pins = [parse_pin(statement) for statement in " ".join(lines).split(";") if statement.strip()]
    if not pins:
        raise TableError("the PINS section holds no pins")
    if len(pins) != declared:
        raise TableError(f"{len(pins)} pins read, {declared} declared")
    return units, die, pins


# One pin statement: its ports, each with shapes relative to its placement point.
def parse_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise TableError(f"cannot read pin statement {statement.strip()[:80]!r}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" or word == "-":
            index += 1
            continue
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "PORT" or (word in ("LAYER", "POLYGON") and port is None):
            port = {"shapes": [], "origin": None, "orientation": "N"}
            pin["ports"].append(port)
            if word == "PORT":
                index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            points, index = read_points(words, index, 2)
            port["shapes"].append((layer, points))
        elif word == "POLYGON":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            points, index = read_points(words, index, None)
            port["shapes"].append((layer, points))
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise TableError(f"pin {pin['name']} is placed before it has a shape")
            points, index = read_points(words, index + 1, 1)
            port["origin"] = points[0]
            port["orientation"] = words[index]
            index += 1
        else:
            index += 1
    for port in pin["ports"]:
        if port["origin"] is None or not port["shapes"]:
            raise TableError(f"pin {pin['name']} has a port without a placement or a shape")
    if not pin["ports"]:
        raise TableError(f"pin {pin['name']} is not placed")
    return pin


def read_points(words, index, count):
    points = []
    while index < len(words) and words[index] == "(" and (count is None or len(points) < count):
        x = words[index + 1]
        y = words[index + 2]
        if words[index + 3] != ")":
            raise TableError(f"cannot read point at {' '.join(words[index:index + 4])}")
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        index += 4
    if count is not None and len(points) != count:
        raise TableError(f"expected {count} points at {' '.join(words[index:index + 4])}")
    return points, index


# GEOMETRY
def transform(point, orientation):
    x, y = point
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


# Boxes of every shape of a port in die coordinates, one for each shape.
def port_boxes(port):
    boxes = []
    for layer, points in port["shapes"]:
        moved = [transform(point, port["orientation"]) for point in points]
        xs = [port["origin"][0] + x for x, _ in moved]
        ys = [port["origin"][1] + y for _, y in moved]
        boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return boxes


# A signal pin sits on exactly one edge, with all of its shapes.
def place_on_edge(pin, die):
    x0, y0, x1, y1 = die
    boxes = [box for port in pin["ports"] for box in port_boxes(port)]
    left = min(box[1] for box in boxes)
    bottom = min(box[2] for box in boxes)
    right = max(box[3] for box in boxes)
    top = max(box[4] for box in boxes)
    touched = [edge for edge, hit in zip(EDGES, (left <= x0, right >= x1, bottom <= y0, top >= y1)) if hit]
    if len(touched) != 1:
        where = "no edge" if not touched else " and ".join(touched)
        raise TableError(f"pin {pin['name']} at ({left}, {bottom}) ({right}, {top}) touches {where}")
    edge = touched[0]
    along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
    depth = right - left if edge in ("west", "east") else top - bottom
    width = top - bottom if edge in ("west", "east") else right - left
    layers = sorted({box[0] for box in boxes})
    return {"edge": edge, "position": along, "layer": "/".join(layers), "depth": depth, "width": width}


# TABLE ROWS
# Bus bits share a row when they sit on one edge and layer at a constant step in bit order.

def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def group_signals(pins, die):
    groups = {}
    for pin in pins:
        base, bit = split_name(pin["name"])
        placed = place_on_edge(pin, die)
        placed.update(name=pin["name"], bit=bit, direction=pin["direction"].lower())
        groups.setdefault(base, []).append(placed)
    rows = []
    irregular = []
    for base, bits in groups.items():
        if len(bits) == 1 and bits[0]["bit"] is None:
            rows.append(dict(bits[0], label=bits[0]["name"], first=bits[0]["position"], last=None, pitch=None, count=1))
            continue
        if any(entry["bit"] is None for entry in bits):
            raise TableError(f"{base} is both a scalar pin and a bus")
        bits.sort(key=lambda entry: entry["bit"])
        label = f"{base}[{bits[-1]['bit']}:{bits[0]['bit']}]" if len(bits) > 1 else bits[0]["name"]
        same = all((entry["edge"], entry["layer"], entry["direction"], entry["depth"], entry["width"]) ==
                   (bits[0]["edge"], bits[0]["layer"], bits[0]["direction"], bits[0]["depth"], bits[0]["width"])
                   for entry in bits)
        steps = {round(after["position"] - before["position"]) for before, after in zip(bits, bits[1:])}
        regular = same and len(bits) > 1 and len(steps) == 1 and 0 not in steps
        contiguous = [entry["bit"] for entry in bits] == list(range(bits[0]["bit"], bits[0]["bit"] + len(bits)))
        if (regular and contiguous) or len(bits) == 1:
            rows.append(dict(bits[0], label=label, first=bits[0]["position"], last=bits[-1]["position"],
                             pitch=abs(steps.pop()) if steps else None, count=len(bits)))
            continue
        if not same:
            for entry in bits:
                rows.append(dict(entry, label=entry["name"], first=entry["position"], last=None, pitch=None, count=1))
            continue
        positions = [entry["position"] for entry in bits]
        rows.append(dict(bits[0], label=label, first=min(positions), last=max(positions), pitch="bits",
                         count=len(bits)))
        irregular.append((label, bits))
    return rows, irregular


def supply_rows(pins):
    rows = []
    for pin in pins:
        boxes = [box for port in pin["ports"] for box in port_boxes(port)]
        layers = sorted({box[0] for box in boxes})
        widths = sorted({min(box[3] - box[1], box[4] - box[2]) for box in boxes})
        vertical = all(box[4] - box[2] > box[3] - box[1] for box in boxes)
        centers = sorted((box[1] + box[3]) / 2 if vertical else (box[2] + box[4]) / 2 for box in boxes)
        steps = sorted({round(after - before) for before, after in zip(centers, centers[1:])})
        low = min(box[2] if vertical else box[1] for box in boxes)
        high = max(box[4] if vertical else box[3] for box in boxes)
        rows.append({"name": pin["name"], "use": pin["use"].lower(), "layer": "/".join(layers),
                     "direction": "vertical" if vertical else "horizontal", "count": len(boxes),
                     "widths": widths, "steps": steps, "first": centers[0], "last": centers[-1],
                     "low": low, "high": high})
    return rows


# RESTRUCTUREDTEXT
def simple_table(title, header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in body:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def render(units, die, pins, command):
    um = lambda value: f"{value / units:.3f}"
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    supplies = [pin for pin in pins if pin["use"] in SUPPLY_USES]
    if not signals:
        raise TableError("the PINS section holds no signal pins")
    rows, irregular = group_signals(signals, die)

    lines = [
        f".. This file is generated by {command}, which runs scripts/pin_table.py on the",
        ".. final top DEF. Edit the script or the layout, never this file.",
        "",
    ]
    counts = {edge: 0 for edge in EDGES}
    for row in rows:
        counts[row["edge"]] += row["count"]
    summary = (f"The DEF gives a die of {um(die[2] - die[0])} x {um(die[3] - die[1])} um with its lower left "
               f"corner at ({um(die[0])}, {um(die[1])}). It holds {len(signals)} signal pins ("
               + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES) + f") and {len(supplies)} supply pins. "
               "Positions are pin centers in um, y on the west and east edges and x on the south and north "
               "edges. A bus in bit order gives the positions of its lowest and its highest bit and the step "
               "between neighbouring bits. A bus in no bit order gives the span of its pins, and its bits are "
               "listed after the supply pins. The shape is the pin's width along the edge by its depth into the die.")
    lines += textwrap.wrap(summary, 100) + [""]

    header = ["Pin", "Dir", "Layer", "Shape, um", "Position, um", "Pitch, um"]
    for edge in EDGES:
        body = []
        for row in sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["first"], row["label"])):
            shape = f"{um(row['width'])} x {um(row['depth'])}"
            if row["last"] is None or row["count"] == 1:
                position = um(row["first"])
            else:
                position = f"{um(row['first'])} to {um(row['last'])}"
            pitch = "by bit, below" if row["pitch"] == "bits" else (um(row["pitch"]) if row["pitch"] else "")
            body.append([f"``{row['label']}``", row["direction"], row["layer"], shape, position, pitch])
        if body:
            lines += simple_table(f"{edge.capitalize()} edge", header, body)

    if supplies:
        body = []
        for row in supply_rows(supplies):
            pitch = ", ".join(um(step) for step in row["steps"])
            width = ", ".join(um(value) for value in row["widths"])
            axis = "x" if row["direction"] == "vertical" else "y"
            body.append([f"``{row['name']}``", row["use"], row["layer"], f"{row['count']} {row['direction']}",
                         width, pitch, f"{axis} {um(row['first'])} to {um(row['last'])}",
                         f"{um(row['low'])} to {um(row['high'])}"])
        lines += simple_table("Supply pins", ["Pin", "Use", "Layer", "Straps", "Width, um", "Pitch, um",
                                              "Centers, um", "Extent, um"], body)

    for label, bits in sorted(irregular, key=lambda item: (EDGES.index(item[1][0]["edge"]), item[0])):
        body = [[str(entry["bit"]), um(entry["position"])] for entry in bits]
        lines += simple_table(f"``{label}``, {bits[0]['edge']} edge, {bits[0]['layer']}, by bit", ["Bit", "Position, um"], body)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the top")
    parser.add_argument("--output", help="reStructuredText include to write")
    parser.add_argument("--check", help="committed include that must equal the fresh table")
    parser.add_argument("--command", default="make pin-table", help="command named in the file's first lines")
    args = parser.parse_args()
    if not args.output and not args.check:
        parser.error("give --output, --check or both")
    try:
        units, die, pins = read_def(args.def_file)
        text = render(units, die, pins, args.command)
    except (OSError, TableError, IndexError, ValueError) as error:
        print(f"PIN TABLE FAIL: {args.def_file}: {error}")
        return 1

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"pin table: {len(pins)} pins of {args.def_file} written to {args.output}")
    if args.check:
        try:
            with open(args.check) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"PIN TABLE FAIL: {error}")
            return 1
        if committed != text:
            difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                                   args.check, "fresh", lineterm="", n=0))
            print("\n".join(difference[:12]))
            print(f"PIN TABLE FAIL: {args.check} differs from the table of {args.def_file} "
                  f"({sum(1 for line in difference if line[:1] in '+-') - 2} lines)")
            return 1
        print(f"PIN TABLE PASS: {args.check} equals the table of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
