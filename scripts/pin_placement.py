#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

EDGES = ("west", "east", "south", "north")
PIN_COLUMNS = ["Pin", "Dir", "Layer", "Shape, um", "Position, um", "Pitch, um"]
BIT_COLUMNS = ["Bit", "Position, um"]
SUPPLY_COLUMNS = ["Pin", "Use", "Layer", "Straps", "Width, um", "Pitch, um", "Centers, um", "Extent, um"]
DIRECTIONS = ("input", "output", "inout", "feedthru")
LISTED_BELOW = "by bit, below"
NUMBER = r"-?\d+\.\d+"


class TableError(Exception):
    pass


# TABLE READING
# The pin table is written by scripts/pin_table.py: a summary paragraph, then simple tables, each
# under a table directive. Anything else is an error, so that a change of the table's form stops
# the floorplan instead of dropping pins.

def read_tables(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    paragraphs = []
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.startswith(".. ") and not line.startswith(".. table::"):
            index += 1
        elif line.startswith(".. table::"):
            table, index = read_table(lines, index, path)
            tables.append(table)
        elif tables:
            raise TableError(f"{path}:{index + 1}: text after the tables: {line.strip()[:60]!r}")
        else:
            start = index
            while index < len(lines) and lines[index].strip() and not lines[index].startswith(".. "):
                index += 1
            paragraphs.append((start + 1, " ".join(part.strip() for part in lines[start:index])))
    return paragraphs, tables


def read_table(lines, index, path):
    title = lines[index][len(".. table::"):].strip()
    start = index + 1
    index += 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    rules = []
    rows = []
    while index < len(lines) and lines[index].strip():
        line = lines[index]
        if re.fullmatch(r"\s+=+(\s+=+)*\s*", line):
            rules.append(index)
        else:
            rows.append(index)
        index += 1
    if len(rules) != 3 or rows[:1] != [rules[0] + 1] or rules[1] != rules[0] + 2 or rules[2] != index - 1:
        raise TableError(f"{path}:{start}: table {title!r} is not a simple table with one header row")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    for rule in rules[1:]:
        if [match.span() for match in re.finditer(r"=+", lines[rule])] != spans:
            raise TableError(f"{path}:{rule + 1}: the rules of table {title!r} differ")
    cells = []
    for row in rows:
        line = lines[row]
        outside = "".join(line[end:following] for (_, end), (following, _) in zip(spans, spans[1:]))
        if line[:spans[0][0]].strip() or outside.strip():
            raise TableError(f"{path}:{row + 1}: row of table {title!r} runs outside its columns: {line.strip()!r}")
        cells.append((row + 1, [line[begin:(spans[column + 1][0] if column + 1 < len(spans) else len(line))].strip()
                                for column, (begin, _) in enumerate(spans)]))
    header = cells[0][1]
    return {"title": title, "line": start, "header": header, "rows": cells[1:]}, index


# SUMMARY
def read_summary(paragraphs, path):
    text = " ".join(paragraph for _, paragraph in paragraphs)
    die = re.search(rf"a die of ({NUMBER}) x ({NUMBER}) um with its lower left corner at \(({NUMBER}), ({NUMBER})\)", text)
    counts = re.search(r"It holds (\d+) signal pins \((\d+) west, (\d+) east, (\d+) south, (\d+) north\) "
                       r"and (\d+) supply pins", text)
    if not die:
        raise TableError(f"{path}: the summary gives no die size and corner")
    if not counts:
        raise TableError(f"{path}: the summary gives no pin counts")
    width, height, x0, y0 = (Decimal(value) for value in die.groups())
    numbers = [int(value) for value in counts.groups()]
    if sum(numbers[1:5]) != numbers[0]:
        raise TableError(f"{path}: the edge counts {numbers[1:5]} do not add up to {numbers[0]} signal pins")
    return {"die": (x0, y0, x0 + width, y0 + height), "signals": numbers[0],
            "edges": dict(zip(EDGES, numbers[1:5])), "supplies": numbers[5]}


# ROWS
def um(text, where):
    if not re.fullmatch(NUMBER, text):
        raise TableError(f"{where}: cannot read {text!r} as a length in um")
    return Decimal(text)


def split_label(cell, where):
    match = re.fullmatch(r"``([^`\[\]\s]+)(?:\[(\d+)(?::(\d+))?\])?``", cell)
    if not match:
        raise TableError(f"{where}: cannot read pin {cell!r}")
    base, high, low = match.groups()
    if high is None:
        return base, None
    if low is None:
        return base, (int(high), int(high))
    if int(high) <= int(low):
        raise TableError(f"{where}: bus {cell!r} does not run from its highest bit down")
    return base, (int(low), int(high))


def pin_name(base, bit):
    return base if bit is None else f"{base}[{bit}]"


# One row of an edge table, as pins with their positions; a bus listed bit by bit waits for its table.
def read_pin_row(edge, cells, where):
    label, direction, layer, shape, position, pitch = cells
    base, bits = split_label(label, where)
    if direction not in DIRECTIONS:
        raise TableError(f"{where}: cannot read direction {direction!r}")
    if not re.fullmatch(r"M\d+", layer):
        raise TableError(f"{where}: cannot place a pin on layer {layer!r}")
    sizes = re.fullmatch(rf"({NUMBER}) x ({NUMBER})", shape)
    if not sizes:
        raise TableError(f"{where}: cannot read shape {shape!r}")
    width, depth = (um(value, where) for value in sizes.groups())
    if width <= 0 or depth <= 0:
        raise TableError(f"{where}: shape {shape!r} is empty")
    row = {"edge": edge, "base": base, "direction": direction, "layer": layer, "width": width, "depth": depth,
           "where": where, "pins": [], "listed": None}
    span = re.fullmatch(rf"({NUMBER}) to ({NUMBER})", position)

    if bits is None or bits[0] == bits[1]:
        if span or pitch:
            raise TableError(f"{where}: single pin {label} has a span or a pitch")
        row["pins"].append((pin_name(base, None if bits is None else bits[0]), um(position, where)))
        return row
    if not span:
        raise TableError(f"{where}: bus {label} has no span {position!r}")
    first, last = (um(value, where) for value in span.groups())
    low, high = bits

    # A bus listed bit by bit gives the span of its pins, lowest position first.
    if pitch == LISTED_BELOW:
        if first > last:
            raise TableError(f"{where}: span {position!r} of {label} runs downward")
        row["listed"] = {"low": low, "high": high, "first": first, "last": last}
        return row

    # A bus in bit order gives its lowest bit's position first, so the span may run either way.
    step = um(pitch, where)
    if step <= 0:
        raise TableError(f"{where}: pitch {pitch!r} of {label} is not positive")
    if abs(last - first) != step * (high - low):
        raise TableError(f"{where}: {label} spans {position} but {high - low} steps of {pitch} make "
                         f"{step * (high - low)}")
    if last < first:
        step = -step
    for bit in range(low, high + 1):
        row["pins"].append((pin_name(base, bit), first + step * (bit - low)))
    return row


# The table of one bus in no bit order: its bits and their positions.
def read_bit_table(table, rows, path):
    title = re.fullmatch(r"``([^`\[\]\s]+)\[(\d+):(\d+)\]``, (\w+) edge, (M\d+), by bit", table["title"])
    where = f"{path}:{table['line']}"
    if not title:
        raise TableError(f"{where}: cannot read table title {table['title']!r}")
    base, high, low, edge, layer = title.groups()
    if table["header"] != BIT_COLUMNS:
        raise TableError(f"{where}: table {table['title']!r} has columns {table['header']}")
    owners = [row for row in rows if row["base"] == base and row["listed"] is not None]
    if len(owners) != 1:
        raise TableError(f"{where}: {len(owners)} edge rows list {base} bit by bit")
    row = owners[0]
    if row["pins"]:
        raise TableError(f"{where}: {base} has two tables of bits")
    if (row["edge"], row["layer"], row["listed"]["low"], row["listed"]["high"]) != (edge, layer, int(low), int(high)):
        raise TableError(f"{where}: table {table['title']!r} does not match its row at {row['where']}")
    seen = set()
    for line, cells in table["rows"]:
        bit_where = f"{path}:{line}"
        if not re.fullmatch(r"\d+", cells[0]):
            raise TableError(f"{bit_where}: cannot read bit {cells[0]!r}")
        bit = int(cells[0])
        if bit in seen or not int(low) <= bit <= int(high):
            raise TableError(f"{bit_where}: bit {bit} of {base} is repeated or outside [{high}:{low}]")
        seen.add(bit)
        row["pins"].append((pin_name(base, bit), um(cells[1], bit_where)))
    positions = [position for _, position in row["pins"]]
    if min(seen) != int(low) or max(seen) != int(high):
        raise TableError(f"{where}: bits of {base} do not reach both ends of [{high}:{low}]")
    if (min(positions), max(positions)) != (row["listed"]["first"], row["listed"]["last"]):
        raise TableError(f"{where}: positions of {base} span {min(positions)} to {max(positions)}, "
                         f"its row at {row['where']} says {row['listed']['first']} to {row['listed']['last']}")


def read_pins(path):
    paragraphs, tables = read_tables(path)
    summary = read_summary(paragraphs, path)
    rows = []
    supplies = 0
    for table in tables:
        where = f"{path}:{table['line']}"
        edge = re.fullmatch(r"(\w+) edge", table["title"])
        if edge and edge.group(1).lower() in EDGES:
            if table["header"] != PIN_COLUMNS:
                raise TableError(f"{where}: table {table['title']!r} has columns {table['header']}")
            rows += [read_pin_row(edge.group(1).lower(), cells, f"{path}:{line}") for line, cells in table["rows"]]
        elif table["title"] == "Supply pins":
            if table["header"] != SUPPLY_COLUMNS:
                raise TableError(f"{where}: table {table['title']!r} has columns {table['header']}")
            supplies += len(table["rows"])
        else:
            read_bit_table(table, rows, path)

    for row in rows:
        if not row["pins"]:
            raise TableError(f"{row['where']}: {row['base']} is listed bit by bit, but no table gives its bits")
    pins = [dict(row, name=name, position=position) for row in rows for name, position in row["pins"]]
    names = [pin["name"] for pin in pins]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise TableError(f"{path}: pins named more than once: {' '.join(repeated)}")
    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in EDGES}
    if len(pins) != summary["signals"] or counts != summary["edges"]:
        raise TableError(f"{path}: the table gives {len(pins)} signal pins {counts}, its summary states "
                         f"{summary['signals']} {summary['edges']}")
    if supplies != summary["supplies"]:
        raise TableError(f"{path}: the table gives {supplies} supply pins, its summary states {summary['supplies']}")
    check_spacing(pins, path)
    return summary, pins


# Two pins of one layer on one edge may not touch.
def check_spacing(pins, path):
    for edge in EDGES:
        for layer in sorted({pin["layer"] for pin in pins if pin["edge"] == edge}):
            line = sorted((pin for pin in pins if pin["edge"] == edge and pin["layer"] == layer),
                          key=lambda pin: pin["position"])
            for before, after in zip(line, line[1:]):
                if after["position"] - before["position"] < (before["width"] + after["width"]) / 2:
                    raise TableError(f"{path}: {before['name']} and {after['name']} overlap on {layer} at the "
                                     f"{edge} edge ({before['position']} and {after['position']})")


# PLACE_PIN COMMANDS
# The location is the pin's center, half its depth inside the die, and the size is given in x and y.
def place_command(pin, die):
    x0, y0, x1, y1 = die
    half = pin["depth"] / 2
    if pin["edge"] in ("west", "east"):
        x = x0 + half if pin["edge"] == "west" else x1 - half
        y = pin["position"]
        size = (pin["depth"], pin["width"])
        inside = y0 < y < y1
    else:
        x = pin["position"]
        y = y0 + half if pin["edge"] == "south" else y1 - half
        size = (pin["width"], pin["depth"])
        inside = x0 < x < x1
    if not inside:
        raise TableError(f"{pin['where']}: {pin['name']} at {pin['position']} lies beyond the {pin['edge']} edge")
    return (f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
            f"-location {{{text(x)} {text(y)}}} -pin_size {{{text(size[0])} {text(size[1])}}}")


def text(value):
    exact = value.quantize(Decimal("0.001"))
    return f"{exact:.3f}" if exact == value else format(value.normalize(), "f")


def render(summary, pins, source):
    lines = []
    for edge in EDGES:
        placed = [pin for pin in pins if pin["edge"] == edge]
        if not placed:
            continue
        lines.append(f"# {edge.upper()} EDGE")
        lines += [place_command(pin, summary["die"]) for pin in placed]
        lines.append("")
    lines += [
        "# EVERY PORT PLACED",
        "set unplaced {}",
        "foreach bterm [[ord::get_db_block] getBTerms] {",
        "  if {[$bterm getSigType] in {POWER GROUND}} continue",
        "  if {[$bterm getFirstPinPlacementStatus] eq \"NONE\"} { lappend unplaced [$bterm getName] }",
        "}",
        f"if {{[llength $unplaced]}} {{ error \"ports without a pin in {source}: $unplaced\" }}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="pin table in reStructuredText, as scripts/pin_table.py writes it")
    parser.add_argument("--output", required=True, help="Tcl file of place_pin commands to write")
    args = parser.parse_args()
    try:
        summary, pins = read_pins(args.table)
        text_out = render(summary, pins, args.table)
    except (OSError, TableError) as error:
        print(f"PIN PLACEMENT FAIL: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text_out)
    counts = ", ".join(f"{sum(1 for pin in pins if pin['edge'] == edge)} {edge}" for edge in EDGES)
    print(f"pin placement: {len(pins)} signal pins of {args.table} ({counts}) written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
