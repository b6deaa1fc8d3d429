#!/usr/bin/env python3
"""Hold the placed or finished top and lane to the floorplan and scan targets."""

import argparse
import bisect
import re
import shutil
import sys
from collections import Counter, defaultdict

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(path):
    settings = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*(;#.*)?", text)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{text}'")
            value = match.group(2)
            if value.startswith("{"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_level_settings(path, names):
    """Single values that a level's own setup script sets, such as its top routing layer."""
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match and match.group(1) in names:
                found[match.group(1)] = match.group(2)
    missing = sorted(set(names) - set(found))
    if missing:
        raise CheckError(f"{path} sets no {missing}")
    return found


def pairs(words):
    if len(words) % 2:
        raise CheckError(f"odd list {words}")
    return dict(zip(words[0::2], words[1::2]))


# LEF

def read_lef(path, library):
    """Add the layers and macros of a LEF file to library {'layers', 'macros'}."""
    with open(path) as file:
        lines = [line.split("#")[0].strip() for line in file]
    index = 0
    units = library.setdefault("units", 1000)
    while index < len(lines):
        words = lines[index].replace(";", " ;").split()
        index += 1
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            while index < len(lines) and lines[index].split()[:1] != ["END"]:
                index += 1
            index += 1
        elif words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layer = library["layers"].setdefault(name, {"name": name})
            while index < len(lines):
                inner = lines[index].replace(";", " ;").split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if not inner:
                    continue
                if inner[0] == "TYPE":
                    layer["type"] = inner[1]
                elif inner[0] == "DIRECTION":
                    layer["direction"] = inner[1]
                elif inner[0] in ("PITCH", "WIDTH", "SPACING") and len(inner) >= 3 and inner[0].lower() not in layer:
                    layer[inner[0].lower()] = float(inner[1])
                elif inner[0] == "WIDTH" and len(inner) >= 3 and re.fullmatch(r"[\d.]+", inner[2]):
                    layer.setdefault("spacing_table", []).append((float(inner[1]), float(inner[2])))
            layer.setdefault("order", len([l for l in library["layers"].values() if "order" in l]))
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            via = library.setdefault("vias", {}).setdefault(name, {})
            layer = None
            while index < len(lines):
                inner = lines[index].replace(";", " ;").split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["LAYER"]:
                    layer = inner[1]
                elif inner[:1] == ["RECT"] and layer:
                    via.setdefault(layer, []).append(tuple(round(float(word) * units) for word in inner[1:5]))
        elif words[0] == "MACRO":
            name = words[1]
            macro = {"name": name, "pins": {}, "obs": [], "class": "CORE", "size": (0.0, 0.0)}
            library["macros"][name] = macro
            while index < len(lines):
                inner = lines[index].replace(";", " ;").split()
                index += 1
                if not inner:
                    continue
                if inner[:2] == ["END", name]:
                    break
                if inner[0] == "CLASS":
                    macro["class"] = inner[1]
                elif inner[0] == "SIZE":
                    macro["size"] = (float(inner[1]), float(inner[3]))
                elif inner[0] == "PIN":
                    pin = {"name": inner[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    macro["pins"][inner[1]] = pin
                    layer = None
                    while index < len(lines):
                        body = lines[index].replace(";", " ;").split()
                        index += 1
                        if body[:2] == ["END", inner[1]]:
                            break
                        if not body:
                            continue
                        if body[0] == "DIRECTION":
                            pin["direction"] = body[1]
                        elif body[0] == "USE":
                            pin["use"] = body[1]
                        elif body[0] == "LAYER":
                            layer = body[1]
                        elif body[0] == "RECT":
                            pin["shapes"].append((layer, *map(float, body[1:5])))
                elif inner[0] == "OBS":
                    layer = None
                    while index < len(lines):
                        body = lines[index].replace(";", " ;").split()
                        index += 1
                        if body[:1] == ["END"]:
                            break
                        if not body:
                            continue
                        if body[0] == "LAYER":
                            layer = body[1]
                        elif body[0] == "RECT":
                            macro["obs"].append((layer, *map(float, body[1:5])))
    return library


# DEF

def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """DEF statements as word lists; an END line has no semicolon."""
    words = []
    tokens = iter(text.split())
    for token in tokens:
        if not words and token == "END":
            yield ["END", next(tokens, "")]
            continue
        if token == ";":
            yield words
            words = []
        elif token.endswith(";") and not token.startswith('"'):
            words.append(token[:-1])
            yield words
            words = []
        else:
            words.append(token)
    if words:
        raise CheckError(f"unterminated statement '{' '.join(words[:8])}'")


def via_shapes(words):
    """Layer rectangles of a DEF via, given by its rectangles or by a via rule's cut array."""
    shapes = defaultdict(list)
    if "VIARULE" in words:
        at = words.index
        cut_x, cut_y = int(words[at("CUTSIZE") + 1]), int(words[at("CUTSIZE") + 2])
        space_x, space_y = int(words[at("CUTSPACING") + 1]), int(words[at("CUTSPACING") + 2])
        bottom_x, bottom_y, top_x, top_y = (int(words[at("ENCLOSURE") + k]) for k in range(1, 5))
        rows, columns = (int(words[at("ROWCOL") + k]) for k in (1, 2)) if "ROWCOL" in words else (1, 1)
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = words[at("LAYERS") + 1:at("LAYERS") + 4]
        shapes[bottom].append((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y))
        shapes[top].append((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))
        return dict(shapes)
    for at, word in enumerate(words):
        if word == "RECT":
            numbers = [int(value) for value in words[at + 2:at + 9] if re.fullmatch(r"-?\d+", value)]
            shapes[words[at + 1]].append(tuple(numbers[:4]))
    return dict(shapes)


def route_shapes(words, layer_name, vias, metals, default_width):
    """Rectangles on one layer of a net's routing, as (x0, y0, x1, y1, width) in database units.
    A regular wire reaches half its width beyond its end points, as DEF has it. A special wire
    gives its own width."""
    found = []
    starts = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
    at = 0
    while at < len(words):
        if words[at] not in starts or at + 1 >= len(words):
            at += 1
            continue
        layer = words[at + 1]
        at += 2
        width = default_width
        if default_width is None:
            width = int(words[at])
            at += 1
        point = None
        while at < len(words) and words[at] not in starts:
            word = words[at]
            if word == "+":
                if words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                    at += 3
                    continue
                break
            if word in ("TAPER", "MASK", "TAPERRULE"):
                at += 1 if word == "TAPER" else 2
                continue
            if word in ("RECT", "VIRTUAL", "("):
                close = words.index(")", at)
                values = words[at + (2 if word != "(" else 1):close]
                at = close + 1
                if word == "RECT":
                    x0, y0, x1, y1 = (int(value) for value in values)
                    if layer == layer_name and point:
                        found.append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1, y1 - y0))
                    continue
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if word == "(" and point and layer == layer_name:
                    half = width / 2
                    found.append((min(point[0], x) - half, min(point[1], y) - half,
                                  max(point[0], x) + half, max(point[1], y) + half, width))
                point = (x, y)
                continue
            via = vias.get(word)
            if via is None:
                raise CheckError(f"unknown via or word '{word}' in the routing")
            if point:
                for x0, y0, x1, y1 in via.get(layer_name, []):
                    found.append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1, min(x1 - x0, y1 - y0)))
            others = [name for name in via if name in metals and name != layer]
            if others:
                layer = others[0]
            at += 1
    return found


def read_def(path, shapes_layer=None, library=None):
    """The design's components, pins, nets and tracks. With shapes_layer, also the signal and
    supply rectangles that its routing puts on that layer."""
    with open(path) as file:
        text = file.read()
    design = {"components": {}, "pins": {}, "nets": {}, "tracks": defaultdict(dict),
              "routed_layers": Counter(), "signal_shapes": [], "supply_shapes": [], "rules": {},
              "net_rules": {}}
    section = None
    skipped = {"VIAS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
               "NONDEFAULTRULES", "FILLS", "SCANCHAINS", "STYLES"}
    if shapes_layer:
        skipped -= {"VIAS", "SPECIALNETS", "NONDEFAULTRULES"}
        vias = {name: {layer: list(rects) for layer, rects in via.items()}
                for name, via in library.get("vias", {}).items()}
        metals = {name for name, layer in library["layers"].items() if layer.get("type") == "ROUTING"}
    for words in statements(text):
        key = words[0]
        if section:
            if key == "END" and words[1] == section:
                section = None
                continue
            if section in skipped:
                continue
            if key != "-":
                raise CheckError(f"{path}: cannot read in {section}: {' '.join(words[:8])}")
            if section == "VIAS":
                vias[words[1]] = via_shapes(words)
                continue
            if section == "NONDEFAULTRULES":
                for at, word in enumerate(words):
                    if word == "LAYER" and words[at + 1] == shapes_layer:
                        rule = dict(zip(words[at + 2:at + 6:2], words[at + 3:at + 7:2]))
                        design["rules"][words[1]] = (int(rule.get("WIDTH", 0)), int(rule.get("SPACING", 0)))
                continue
            if section == "SPECIALNETS":
                shapes = route_shapes(words, shapes_layer, vias, metals, None)
                design["supply_shapes"] += [(unescape(words[1]), *shape) for shape in shapes]
                continue
            if section == "COMPONENTS":
                name, master = unescape(words[1]), words[2]
                place = None
                for at, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        place = (word, int(words[at + 2]), int(words[at + 3]), words[at + 5])
                design["components"][name] = {"master": master, "place": place}
            elif section == "PINS":
                name = unescape(words[1])
                pin = {"direction": None, "layer": None, "rect": None, "place": None, "use": "SIGNAL"}
                for at, word in enumerate(words):
                    if word == "DIRECTION":
                        pin["direction"] = words[at + 1]
                    elif word == "USE":
                        pin["use"] = words[at + 1]
                    elif word == "LAYER" and pin["layer"] is None:
                        pin["layer"] = words[at + 1]
                        pin["rect"] = tuple(int(words[at + k]) for k in (3, 4, 7, 8))
                    elif word in ("PLACED", "FIXED", "FIRM", "COVER") and pin["place"] is None:
                        pin["place"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                design["pins"][name] = pin
            elif section == "NETS":
                name = unescape(words[1])
                connections = []
                at = 2
                while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
                    connections.append((unescape(words[at + 1]), unescape(words[at + 2])))
                    at += 4
                design["nets"][name] = connections
                for layer_at, word in enumerate(words):
                    if word in ("ROUTED", "NEW") and layer_at + 1 < len(words):
                        design["routed_layers"][words[layer_at + 1]] += 1
                if shapes_layer:
                    rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
                    if rule:
                        design["net_rules"][name] = rule
                    width = design["rules"].get(rule, (0, 0))[0] or \
                        round(library["layers"][shapes_layer]["width"] * design["units"])
                    shapes = route_shapes(words, shapes_layer, vias, metals, width)
                    design["signal_shapes"] += [(name, *shape) for shape in shapes]
            continue
        if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "ROW",
                   "GCELLGRID"):
            continue
        if key == "UNITS":
            design["units"] = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif key == "TRACKS":
            axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
            design["tracks"][layer][axis] = (start, step, count)
            design.setdefault("track_sets", []).append((layer, axis, start, step, count))
        elif key in ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS", "NONDEFAULTRULES") or key in skipped:
            section = key
        elif key == "END" and words[1] == "DESIGN":
            break
        else:
            raise CheckError(f"{path}: cannot read '{' '.join(words[:8])}'")
    for needed in ("units", "die"):
        if needed not in design:
            raise CheckError(f"{path}: no {needed.upper()}")
    return design


# GEOMETRY

def placed_box(component, macro, units):
    _, x, y, orient = component["place"]
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def to_top(point, box, orient, size, units):
    """A point of a macro, in microns of its own frame, in the top's database units."""
    x, y = point
    width, height = size
    if ORIENT_NAMES[orient] in ("MY", "R180"):
        x = width - x
    if ORIENT_NAMES[orient] in ("MX", "R180"):
        y = height - y
    return (box[0] + round(x * units), box[1] + round(y * units))


def on_track(coordinate, track):
    start, step, _ = track
    return (coordinate - start) % step == 0


def free_tracks(macro, layer, units):
    """Centres (microns, own frame) of the gaps that obstructions and pins leave on a horizontal layer."""
    width = layer["width"]
    least = layer["width"] + 2 * layer["spacing"]
    spans = [(y0, y1) for name, x0, y0, x1, y1 in macro["obs"] if name == layer["name"]]
    for pin in macro["pins"].values():
        spans += [(y0, y1) for name, x0, y0, x1, y1 in pin["shapes"] if name == layer["name"]]
    edge = 0.0
    centres = []
    for low, high in sorted(spans):
        if low - edge >= least - 1e-6 and low - edge < 2 * layer["pitch"]:
            centres.append((edge + low) / 2)
        edge = max(edge, high)
    del width
    return centres


# CHECKS

class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures.append(name)


def check_lane_views(report, settings, library, lane, lane_settings):
    units = 1000
    width, height = lane["size"]
    layers = library["layers"]

    # the lane flow's own settings
    report.item("lane_flow_layers", lane_settings["top_routing_layer"] == settings["lane_routing_layer"],
                f"lane flow routes to {lane_settings['top_routing_layer']}, planned {settings['lane_routing_layer']}")
    report.item("lane_flow_chains", lane_settings["scan_chains"] == settings["lane_chains"],
                f"lane flow stitches {lane_settings['scan_chains']} chains, planned {settings['lane_chains']}")
    route_top = layers[settings["lane_routing_layer"]]["order"]

    # routing layers
    above = {shape[0] for pin in lane["pins"].values() for shape in pin["shapes"]}
    above |= {shape[0] for shape in lane["obs"]}
    above = sorted(name for name in above if layers[name]["order"] > route_top)
    report.item("lane_layers", not above, f"lane abstract reaches {above or 'no layer'} above {settings['lane_routing_layer']}")

    # pins on the port edge, clk at its midpoint, links in the inner half
    signals = {name: pin for name, pin in lane["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = []
    for name, pin in signals.items():
        if not pin["shapes"] or min(shape[2] for shape in pin["shapes"]) > 0.001:
            off_edge.append(name)
    report.item("lane_port_edge", not off_edge and bool(signals),
                f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the port edge (y = 0 in R0)"
                + (f", off: {off_edge[:5]}" if off_edge else ""))
    clk = signals.get("clk")
    if clk:
        x = (clk["shapes"][0][1] + clk["shapes"][0][3]) / 2
        pitch = layers[clk["shapes"][0][0]]["pitch"]
        report.item("lane_clk_midpoint", abs(x - width / 2) <= pitch,
                    f"clk at x = {x:.3f} um, port edge midpoint {width / 2:.3f} um")
    else:
        report.item("lane_clk_midpoint", False, "lane has no clk pin")
    outer = [name for name, pin in signals.items()
             if re.match(r"(fill|seq|ring)_", name) and (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2 < width / 2]
    report.item("lane_inner_half", not outer,
                f"fill, seq and ring pins in the inner half (x > {width / 2:.3f} um in R0)"
                + (f", outside: {outer[:5]}" if outer else ""))

    # scan ports
    chains = int(settings["lane_chains"])
    ins = [name for name in signals if name.startswith("scan_in")]
    outs = [name for name in signals if name.startswith("scan_out")]
    report.item("lane_scan_ports", len(ins) == chains and len(outs) == chains,
                f"{len(ins)} scan_in and {len(outs)} scan_out pins, {chains} chains planned")

    # reserved tracks
    layer = layers[settings["reserved_track_layer"]]
    tracks = free_tracks(lane, layer, units)
    period = int(settings["reserved_track_period"])
    total = round(height / layer["pitch"])
    phases = Counter(round(centre * units) % round(layer["pitch"] * units) for centre in tracks)
    enough = len(tracks) >= 0.8 * total / period
    report.item("lane_reserved_tracks", enough and len(phases) == 1,
                f"{len(tracks)} free {layer['name']} tracks of {total} (one in {period} planned), phases {dict(phases)}")



def read_sram_row(path):
    """The lane's SRAM row as its floorplan script lists it: instance pattern and orientation."""
    with open(path) as file:
        match = re.search(r"^set sram_row \{(.*?)\}", file.read(), re.S | re.M)
    if not match:
        raise CheckError(f"{path} sets no sram_row")
    words = match.group(1).split()
    return dict(zip(words[0::3], words[1::3]))


def pin_box(pin):
    """A DEF pin's first shape in the design's frame."""
    x, y, orient = pin["place"]
    x0, y0, x1, y1 = pin["rect"]
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
            "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
            "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}[orient]
    points = [turn(u, v) for u, v in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def spacing(layer, width):
    """Least spacing on a layer next to a shape of this width (microns)."""
    found = layer["spacing"]
    for least, value in layer.get("spacing_table", []):
        if width >= least - 1e-9:
            found = value
    return found


def intrusions(shapes, centres, layer, units, net_spacing):
    """Shapes that come nearer to a track wire at any of the centres (dbu, sorted) than spacing allows."""
    half_wire = layer["width"] * units / 2
    found = []
    for shape in shapes:
        name, x0, y0, x1, y1, width = shape
        keep = half_wire + max(spacing(layer, max(width / units, layer["width"])) * units, net_spacing.get(name, 0))
        at = bisect.bisect_right(centres, y0 - keep)
        if at < len(centres) and centres[at] < y1 + keep:
            found.append((name, centres[at], shape))
    return found


def check_lane_layout(report, settings, library, lane, design, sram_row, final):
    """The lane's own DEF, placed or finished: pins, SRAMs, utilization, chains and routing layers,
    and on a routed lane the M6 tracks that belong to the top."""
    units = design["units"]
    layers = library["layers"]
    die = design["die"]
    width = die[2] - die[0]
    stage = "finished" if final else "placed"

    # pins on the port edge, clk at its midpoint, links in the inner half
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    boxes = {}
    for name, pin in signals.items():
        if pin["place"] is None or pin["rect"] is None:
            raise CheckError(f"lane pin {name} is not placed")
        boxes[name] = pin_box(pin)
    off_edge = sorted(name for name, box in boxes.items() if box[1] > die[1])
    report.item("lane_pin_edge", not off_edge and bool(signals),
                f"{len(signals) - len(off_edge)} of {len(signals)} signal pins of the {stage} lane on the port edge"
                + (f", off: {off_edge[:5]}" if off_edge else ""))
    clk = boxes.get("clk")
    if clk:
        pitch = layers[signals["clk"]["layer"]]["pitch"] * units
        centre = (clk[0] + clk[2]) / 2
        report.item("lane_pin_clk", abs(centre - (die[0] + die[2]) / 2) <= pitch and clk[1] <= die[1],
                    f"clk at x = {centre / units:.3f} um, y = {clk[1] / units:.3f} um, midpoint {(die[0] + die[2]) / 2 / units:.3f} um")
    else:
        report.item("lane_pin_clk", False, "lane DEF has no clk pin")
    outer = sorted(name for name, box in boxes.items()
                   if re.match(r"(fill|seq|ring)_", name) and (box[0] + box[2]) / 2 < die[0] + width / 2)
    report.item("lane_pin_inner", not outer, "fill, sequence and ring pins in the inner half of the port edge"
                + (f", outside: {outer[:5]}" if outer else ""))

    # SRAM row
    macros = {name: component for name, component in design["components"].items()
              if library["macros"].get(component["master"], {}).get("class", "").startswith("BLOCK")}
    wrong = []
    for pattern, orientation in sram_row.items():
        found = [name for name in macros if name.startswith(pattern + ".")]
        if len(found) != 1:
            wrong.append(f"{pattern} matches {len(found)} macros")
            continue
        place = macros[found[0]]["place"]
        orient = ORIENT_NAMES.get(place[3], place[3]) if place else None
        if orient != orientation:
            wrong.append(f"{found[0]} {orient}, planned {orientation}")
    report.item("lane_macro_orientation", not wrong and len(macros) == len(sram_row),
                f"{len(macros)} SRAMs, planned {len(sram_row)} as {' '.join(f'{k} {v}' for k, v in sram_row.items())}"
                + (f"; wrong: {wrong}" if wrong else ""))

    # Logic is every instance with a signal pin, and the SRAMs. Fill, decap, tap and endcap cells
    # have supply pins only and stay out, while clock tree and repair buffers count, so a placed and
    # a finished lane are held to the plan alike.
    area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    used = 0.0
    physical = 0.0
    for component in design["components"].values():
        macro = library["macros"].get(component["master"])
        if macro is None:
            raise CheckError(f"lane cell {component['master']} is in no LEF")
        size = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK") or any(pin["use"] not in ("POWER", "GROUND") for pin in macro["pins"].values()):
            used += size
        else:
            physical += size
    utilization = 100 * used / area
    target = float(settings["lane_utilization"])
    tolerance = float(settings["lane_utilization_tolerance"])
    report.item("lane_utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.1f}% of {area:.0f} um2 is logic and SRAM in the {stage} lane, target {target:.0f} +- {tolerance:.0f}"
                f" (fill, decap and taps {100 * physical / area:.1f}%)")

    # scan chains and routing layers
    chains = int(settings["lane_chains"])
    found = trace_chains(design, library, [f"scan_in[{k}]" for k in range(chains)], {})
    ends = [end for end, _, _ in found.values()]
    counts = [flops for _, flops, _ in found.values()]
    report.item("lane_chains", all(end == ("PIN", f"scan_out[{k}]") for k, end in enumerate(ends)) and min(counts) > 0,
                f"{chains} chains from scan_in to scan_out of {counts} flops")
    route_top = layers[settings["lane_routing_layer"]]["order"]
    high = sorted(name for name in design["routed_layers"] if layers[name]["order"] > route_top)
    report.item("lane_routing", not high, f"lane signal routing above {settings['lane_routing_layer']}: {high or 'none'}")

    # spare cells: clear of the SRAMs' tap halos (1.08 um) and of the six port rows over the pins,
    # which start 0.54 um inside the die
    halo = round(1.08 * units)
    keepouts = []
    for component in design["components"].values():
        macro = library["macros"].get(component["master"])
        if macro and macro["class"].startswith("BLOCK") and component["place"]:
            box = placed_box(component, macro, units)
            keepouts.append(((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), "an SRAM's halo"))
    keepouts.append(((die[0], die[1], die[2], die[1] + round((0.54 + 6 * 0.27) * units)), "the port rows"))
    check_spares(report, design, library, units, "lane", keepouts)
    if not final:
        return

    # M6 tracks of the top
    # A lane shape blocks a track where it stands nearer to a wire on it than the layer's spacing
    # table allows. The clock's own wider spacing is reported but does not fail, because the
    # router's rules, not the lane's, decide where the top may route.
    layer = layers[settings["reserved_track_layer"]]
    step = round(layer["pitch"] * units) * int(settings["reserved_track_period"])
    reserved = list(range(die[1], die[3] + 1, step))
    if not design["signal_shapes"]:
        raise CheckError(f"the finished lane has no {layer['name']} routing")
    on_reserved = intrusions(design["signal_shapes"], reserved, layer, units, {})
    net_spacing = {name: design["rules"][rule][1] for name, rule in design["net_rules"].items() if rule in design["rules"]}
    clock_near = {track for _, track, _ in intrusions(design["signal_shapes"], reserved, layer, units, net_spacing)}
    report.item("lane_m6_signal", not on_reserved,
                f"{len(design['signal_shapes'])} {layer['name']} signal shapes, {len(on_reserved)} on or beside the "
                f"{len(reserved)} reserved tracks (y = {step / units:.3f} n um)"
                + (f", such as {on_reserved[0][0]} at y = {on_reserved[0][1] / units:.3f}" if on_reserved else "")
                + f"; {len(clock_near)} reserved tracks within the clock's own spacing")
    router = [(start, pattern_step, count) for name, axis, start, pattern_step, count in design.get("track_sets", [])
              if name == layer["name"] and axis == "Y"]
    shared = [start for start, pattern_step, count in router
              if any((start + k * pattern_step - die[1]) % step == 0 for k in range(min(count, step)))]
    report.item("lane_m6_tracks", bool(router) and not shared,
                f"router tracks on {layer['name']} at y = " + ", ".join(f"{start / units:.3f} + {pattern_step / units:.3f} n" for start, pattern_step, _ in router)
                + (f"; pattern from {shared[0] / units:.3f} meets a reserved track" if shared else ""))

    # Gaps that the abstract opens beside a supply strap are too narrow for the strap's wide
    # spacing, so the top can't use them. They are counted apart from the usable tracks.
    free = sorted(die[1] + round(centre * units) for centre in free_tracks(lane, layer, units))
    blocked = intrusions(design["signal_shapes"], free, layer, units, {})
    beside = {track for _, track, _ in intrusions(design["supply_shapes"], free, layer, units, {})}
    usable = len(free) - len(beside)
    least = 0.8 * (die[3] - die[1]) / step
    report.item("lane_m6_free", bool(free) and not blocked and usable >= least,
                f"{len(free)} {layer['name']} tracks free in the abstract, {len(blocked)} lane signal shapes on or beside them, "
                f"{len(beside)} too near a supply strap, {usable} usable (at least {least:.0f})"
                + (f", such as {blocked[0][0]} at y = {blocked[0][1] / units:.3f}" if blocked else ""))


def trace_chains(design, library, starts, through):
    """Follow each chain from its input port through SI and the flop output to a scan_out port.
    through maps a block's scan_in pin to the pin that continues the chain; buffers and inverters are passed.
    Each chain gives its end, its flop count and the blocks it passes, each with the flops ahead of it."""
    sinks = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            sinks[net].append(connection)
            net_of[connection] = net

    def next_step(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return ("PIN", pin)
                    continue
                component = design["components"].get(instance)
                master = library["macros"].get(component["master"]) if component else None
                if master is None:
                    continue
                if pin == "SI":
                    return (instance, "QN" if "QN" in master["pins"] else "Q")
                if (instance, pin) in through:
                    return (instance, through[(instance, pin)])
                if pin == "A" and re.match(r"(BUF|HB|INV)", component["master"]):
                    following = net_of.get((instance, "Y"))
                    if following:
                        frontier.append(following)
        return None

    result = {}
    for start in starts:
        net = net_of.get(("PIN", start))
        flops = 0
        end = None
        blocks = []
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            step = next_step(net)
            if step is None:
                break
            end = step
            if step[0] == "PIN":
                break
            if step[1] in ("QN", "Q"):
                flops += 1
            else:
                blocks.append((step[0], step[1], flops))
            net = net_of.get(step)
        result[start] = (end, flops, blocks)
    return result


def check_top(report, settings, library, lane, top):
    units = top["units"]
    components = top["components"]
    die = top["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    lanes = {name: c for name, c in components.items() if c["master"] == lane["name"]}
    quadrants = pairs(settings["lane_quadrants"])
    orientations = pairs(settings["lane_orientations"])
    report.item("lane_count", sorted(lanes) == sorted(quadrants), f"lanes {sorted(lanes)}")

    # orientations and quadrants
    boxes = {}
    wrong = []
    for name, component in lanes.items():
        if component["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        box = placed_box(component, lane, units)
        boxes[name] = box
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        quadrant = ("N" if centre[1] > die_height / 2 else "S") + ("E" if centre[0] > die_width / 2 else "W")
        orient = ORIENT_NAMES.get(component["place"][3], component["place"][3])
        if quadrant != quadrants.get(name) or orient != orientations[quadrants.get(name, quadrant)]:
            wrong.append(f"{name} {quadrant} {orient}")
    report.item("lane_orientation", not wrong and len(boxes) == 4,
                "lanes NW R0, NE MY, SW MX, SE R180" + (f"; wrong: {wrong}" if wrong else ""))

    sram_orientations = pairs(settings["sram_orientations"])
    srams = {}
    wrong = []
    for name, component in components.items():
        if component["master"] != "fakeram7_256x256":
            continue
        base = next((key for key in sram_orientations if name.startswith(key)), None)
        orient = ORIENT_NAMES.get(component["place"][3], component["place"][3]) if component["place"] else None
        if base is None or orient != sram_orientations[base]:
            wrong.append(f"{name} {orient}")
        if base:
            srams[base] = placed_box(component, library["macros"]["fakeram7_256x256"], units)
    report.item("sram_orientation", not wrong and len(srams) == 4,
                f"{len(srams)} staging SRAMs as {sram_orientations}" + (f"; wrong: {wrong}" if wrong else ""))
    columns = []
    for west, east in (("u_ingress_ram0", "u_ingress_ram1"), ("u_egress_ram0", "u_egress_ram1")):
        if west in srams and east in srams:
            columns.append((srams[east][0] - srams[west][2]) / units)
    report.item("sram_column", len(columns) == 2 and all(25 <= width <= 30 for width in columns),
                f"logic columns between the pairs {[round(width, 3) for width in columns]} um (25 to 30)")

    # channel and arm
    if len(boxes) == 4:
        by_quadrant = {quadrants[name]: box for name, box in boxes.items()}
        channels = [(by_quadrant["NE"][0] - by_quadrant["NW"][2]) / units,
                    (by_quadrant["SE"][0] - by_quadrant["SW"][2]) / units]
        arm = min(by_quadrant["NW"][1] - by_quadrant["SW"][3], by_quadrant["NE"][1] - by_quadrant["SE"][3]) / units
        limit = float(settings["channel_max"])
        report.item("channel_width", all(0 < width <= limit for width in channels),
                    f"channels {[round(width, 3) for width in channels]} um, at most {limit}")
        report.item("arm_height", arm >= 84 + 2 * float(settings["macro_halo"]),
                    f"arm {arm:.3f} um for 84 um SRAMs and their halos")

    # keep-outs
    halo = round(float(settings["macro_halo"]) * units)
    macros = [placed_box(c, library["macros"][c["master"]], units) for c in components.values()
              if c["place"] and library["macros"].get(c["master"], {}).get("class", "").startswith("BLOCK")]
    intruders = []
    for name, component in components.items():
        macro = library["macros"].get(component["master"])
        if macro is None:
            raise CheckError(f"cell {component['master']} is in no LEF")
        if macro["class"].startswith("BLOCK") or component["place"] is None:
            continue
        box = placed_box(component, macro, units)
        for block in macros:
            if box[0] < block[2] + halo and box[2] > block[0] - halo and \
                    box[1] < block[3] + halo and box[3] > block[1] - halo:
                intruders.append(name)
                break
    report.item("macro_halo", not intruders and len(macros) == 8,
                f"{len(macros)} macros, cells inside a {halo / units} um halo: {len(intruders)}"
                + (f", such as {intruders[:3]}" if intruders else ""))

    # spare cells: clear of the channels and of every macro's halo
    keepouts = [((m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo), "a macro's halo") for m in macros]
    if len(boxes) == 4:
        keepouts.append(((by_quadrant["NW"][2], by_quadrant["NW"][1], by_quadrant["NE"][0], die[3]), "the north channel"))
        keepouts.append(((by_quadrant["SW"][2], die[1], by_quadrant["SE"][0], by_quadrant["SW"][3]), "the south channel"))
    check_spares(report, top, library, units, "top", keepouts)

    # pin sides
    sides = {"west": settings["west_ports"], "east": settings["east_ports"], "south": settings["south_ports"]}
    misplaced = []
    for name, pin in top["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        side = next((key for key, names in sides.items() if base in names), None)
        if side is None or pin["place"] is None:
            misplaced.append(f"{name} has no side")
            continue
        x, y, _ = pin["place"]
        at = {"west": x + pin["rect"][0] <= die[0], "east": x + pin["rect"][2] >= die[2],
              "south": y + pin["rect"][1] <= die[1]}[side]
        if not at:
            misplaced.append(f"{name} not on the {side} edge")
    report.item("pin_sides", not misplaced, "ingress west, egress east, clock, reset and scan south"
                + (f"; {len(misplaced)} wrong, such as {misplaced[:3]}" if misplaced else ""))
    clk = top["pins"].get("clk")
    if clk and clk["place"]:
        pitch = round(library["layers"][clk["layer"]]["pitch"] * units)
        offset = clk["place"][0] - (die[0] + die[2]) / 2
        report.item("clk_centerline", abs(offset) <= pitch / 2,
                    f"clk {offset / units:+.3f} um from the vertical centerline")
    else:
        report.item("clk_centerline", False, "no placed clk pin")

    # R8: lane pins and reserved tracks on the top's grid
    tracks = top["tracks"]
    layer = library["layers"][settings["reserved_track_layer"]]
    reserved = free_tracks(lane, layer, units)
    off = []
    checked = 0
    for name, box in boxes.items():
        orient = lanes[name]["place"][3]
        for pin_name, pin in lane["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            shape = pin["shapes"][0]
            x, y = to_top(((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2), box, orient, lane["size"], units)
            direction = library["layers"][shape[0]]["direction"]
            axis, coordinate = ("X", x) if direction == "VERTICAL" else ("Y", y)
            checked += 1
            if axis not in tracks[shape[0]] or not on_track(coordinate, tracks[shape[0]][axis]):
                off.append(f"{name}/{pin_name}")
        for centre in reserved:
            _, y = to_top((0, centre), box, orient, lane["size"], units)
            checked += 1
            if "Y" not in tracks[layer["name"]] or not on_track(y, tracks[layer["name"]]["Y"]):
                off.append(f"{name}/{layer['name']}@{centre:.3f}")
    report.item("lane_grid", not off and checked > 0 and bool(reserved),
                f"{checked - len(off)} of {checked} lane pins and reserved tracks on the top's grid"
                + (f", off: {off[:4]}" if off else ""))

    # routing layers
    top_layer = library["layers"][settings["top_routing_layer"]]["order"]
    high = sorted(name for name in top["routed_layers"] if library["layers"][name]["order"] > top_layer)
    report.item("top_layers", not high, f"signal routing above {settings['top_routing_layer']}: {high or 'none'}")

    # scan chains
    chains = int(settings["top_chains"])
    lane_chains = int(settings["lane_chains"])
    through = {(name, f"scan_in[{k}]"): f"scan_out[{k}]" for name in lanes for k in range(lane_chains)}
    found = trace_chains(top, library, [f"scan_in[{k}]" for k in range(chains)], through)
    good = 0
    details = []
    for k in range(chains):
        end, flops, blocks = found[f"scan_in[{k}]"]
        lane_pass = (f"u_lane{k // lane_chains}", f"scan_out[{k % lane_chains}]", 0)
        if end == ("PIN", f"scan_out[{k}]") and blocks == [lane_pass] and flops > 0:
            good += 1
        else:
            details.append(f"chain {k} ends at {end} after {flops} flops through {blocks}")
    report.item("top_chains", good == chains,
                f"{good} of {chains} chains run from scan_in through one lane chain and then spine flops to scan_out"
                + (f"; {details[:3]}" if details else ""))


def check_spares(report, design, library, units, level, keepouts):
    """Spare groups: where they stand and what they connect to. keepouts are boxes in database
    units, each with its name, in which no spare may stand. A spare flop's SI and every input of an
    unused spare gate must be on a tie net of its group, and no spare drives a clock pin."""
    spares = {name: c for name, c in design["components"].items() if re.match(r"spare_g\d+_", name)}
    if not spares:
        report.item(f"{level}_spares", True, "no spare cells in this layout")
        return
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    groups = {re.match(r"(spare_g\d+)_", name).group(1) for name in spares}
    inside, in_chain, clocking, used = [], [], [], []
    for name, component in spares.items():
        macro = library["macros"].get(component["master"])
        if macro is None:
            raise CheckError(f"cell {component['master']} is in no LEF")
        if component["place"] is None:
            inside.append(f"{name} unplaced")
            continue
        box = placed_box(component, macro, units)
        for keepout, label in keepouts:
            if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                inside.append(f"{name} in {label}")
                break
        group = re.match(r"(spare_g\d+)_", name).group(1)
        tie = f"{group}_lo_"
        if "tielo" in name:
            continue
        if "SI" in macro["pins"]:
            if not net_of.get((name, "SI"), "").startswith(tie):
                in_chain.append(name)
            continue
        inputs = [pin for pin in macro["pins"] if pin in ("A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "B3")]
        if any(not net_of.get((name, pin), "").startswith(tie) for pin in inputs):
            used.append(name)
        output = net_of.get((name, "Y"))
        if output and any(pin in ("CLK", "GCLK") for _, pin in design["nets"].get(output, [])):
            clocking.append(name)
    flops = sum(1 for c in spares.values() if "SI" in library["macros"][c["master"]]["pins"])
    report.item(f"{level}_spares", not inside and not in_chain and not clocking,
                f"{len(groups)} spare groups, {len(spares)} cells, {flops} flops, {len(used)} in use; "
                f"{len(inside)} in a keep-out, {len(in_chain)} flops on a scan chain, {len(clocking)} driving a clock pin"
                + (f", such as {(inside + in_chain + clocking)[:3]}" if inside or in_chain or clocking else "")
                + "; spare flops stand outside the chains with SI and D tied, spare gates outside the clock tree")


# DAMAGE

def damage(source, target):
    """A copy with the clk pin off the centerline, u_lane1 unmirrored, u_lane2 off the grid by 10 nm,
    one cell in a halo and chain 5 cut."""
    with open(source) as file:
        text = file.read()
    text, moved = re.subn(r"(- clk \+ NET clk .*?\+ (?:FIXED|PLACED) \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 5000), text, count=1, flags=re.S)
    text, turned = re.subn(r"(- u_lane1 ops_lane \+ \w+ \( \d+ \d+ \) )FN", r"\1N", text, count=1)
    text, shifted = re.subn(r"(- u_lane2 ops_lane \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 10), text, count=1)
    lane = re.search(r"- u_lane0 ops_lane \+ \w+ \( (\d+) (\d+) \)", text)
    text, intruded = re.subn(r"(- \S+ TAPCELL\S* \+ SOURCE DIST \+ FIXED \( )\d+ \d+", lambda m: f"{m.group(1)}{int(lane.group(1)) + 500} {int(lane.group(2)) - 270}", text, count=1)
    text, cut = re.subn(r"\( u_lane1 scan_in\[1\] \)", "", text, count=1)
    if not (moved and turned and shifted and intruded and cut):
        raise CheckError("the copy could not be damaged as planned")
    with open(target, "w") as file:
        file.write(text)
    return {"clk_centerline", "lane_orientation", "lane_grid", "macro_halo", "top_chains"}


def edit(text, pattern, replace, what):
    text, count = re.subn(pattern, replace, text, count=1, flags=re.S | re.M)
    if not count:
        raise CheckError(f"the copy could not be damaged: {what}")
    return text


def damage_one(kind, source, target):
    """A copy with one planned fault, and the item that must fail on it."""
    with open(source) as file:
        text = file.read()
    nets = text.index("\nNETS ")
    if kind == "lane-m6":
        head, tail = text[:nets], text[nets:]
        tail = edit(tail, r"(NEW M6 \( \d+ )(\d+)( \) \( \d+ \* \))",
                    lambda m: m.group(1) + str(int(m.group(2)) // 192 * 192) + m.group(3), "no M6 signal wire")
        text, item = head + tail, "lane_m6_signal"
    elif kind == "lane-pin":
        top = re.search(r"^DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text, re.M).group(1)
        text = edit(text, r"(- fill_valid \+ NET fill_valid .*?\+ (?:FIXED|PLACED) \( \d+ )\d+ \) N",
                    lambda m: f"{m.group(1)}{int(top) - 192} ) S", "no fill_valid pin")
        item = "lane_pin_edge"
    elif kind == "lane-clk":
        text = edit(text, r"(- clk \+ NET clk .*?\+ (?:FIXED|PLACED) \( )(\d+)",
                    lambda m: m.group(1) + str(int(m.group(2)) - 5040), "no clk pin")
        item = "lane_pin_clk"
    elif kind == "lane-utilization":
        text, count = re.subn(r"^(\s*- \S+ )DECAPx10_ASAP7_75t_(\w+)", r"\1BUFx10_ASAP7_75t_\2", text, flags=re.M)
        if not count:
            raise CheckError("the copy could not be damaged: no DECAPx10 cells")
        item = "lane_utilization"
    elif kind == "lane-macro":
        text = edit(text, r"(- u_head\.\S+ fakeram\w+ \+ \w+ \( \d+ \d+ \) )FN", r"\1N", "no mirrored u_head")
        item = "lane_macro_orientation"
    elif kind == "top-channel":
        for name, step in (("u_lane0", -1500), ("u_lane1", 1500)):
            text = edit(text, rf"(- {name} ops_lane \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + step), name)
        item = "channel_width"
    elif kind == "top-pin":
        right = re.search(r"^DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text, re.M).group(1)
        text = edit(text, r"(- in_valid \+ NET in_valid .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+) \)",
                    lambda m: f"{m.group(1)}{int(right) - int(m.group(2))} {m.group(3)} )", "no in_valid pin")
        item = "pin_sides"
    elif kind == "top-spare":
        lane = re.search(r"- u_lane0 ops_lane \+ \w+ \( (\d+) (\d+) \)", text)
        text = edit(text, r"(- spare_g\d+_invx1_1 INVx1_ASAP7_75t_R \+ \w+ \( )\d+ \d+",
                    lambda m: f"{m.group(1)}{int(lane.group(1)) + 500} {int(lane.group(2)) + 5400}", "no spare inverter")
        item = "top_spares"
    elif kind == "top-macro":
        text = edit(text, r"(- u_egress_ram1\.u_macro fakeram7_256x256 \+ \w+ \( \d+ \d+ \) )N", r"\1FN", "no upright u_egress_ram1")
        item = "sram_orientation"
    else:
        raise CheckError(f"no damage named {kind}")
    with open(target, "w") as file:
        file.write(text)
    return {item}


DAMAGES = ("top", "lane-m6", "lane-pin", "lane-clk", "lane-utilization", "lane-macro", "top-channel", "top-pin", "top-macro",
           "top-spare")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--lane-def")
    parser.add_argument("--lane-settings", default="flow/ops_lane/setup.tcl")
    parser.add_argument("--lane-floorplan", default="flow/ops_lane/floorplan.tcl")
    parser.add_argument("--final", action="store_true", help="the DEFs are finished layouts, routed and filled")
    parser.add_argument("--damage", choices=DAMAGES, default="top", help="the fault that --damage-copy plants")
    parser.add_argument("--damage-copy", help="damage a copy of the top or lane DEF here and check that instead")
    parser.add_argument("--expect-failure", action="store_true", help="pass only if the damaged items fail")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        library = {"layers": {}, "macros": {}}
        for path in [arguments.tech_lef, *arguments.cell_lef, *arguments.macro_lef, arguments.lane_lef]:
            read_lef(path, library)
        lane = library["macros"].get("ops_lane")
        if lane is None:
            raise CheckError(f"{arguments.lane_lef} has no ops_lane")
        if not arguments.top_def and not arguments.lane_def:
            raise CheckError("neither a top nor a lane DEF given")
        expected = set()
        top_def, lane_def = arguments.top_def, arguments.lane_def
        levels = {"top", "lane"}
        if arguments.damage_copy:
            level = arguments.damage.split("-")[0]
            source = top_def if level == "top" else lane_def
            if source is None:
                raise CheckError(f"no {level} DEF to damage")
            expected = damage(source, arguments.damage_copy) if arguments.damage == "top" else \
                damage_one(arguments.damage, source, arguments.damage_copy)
            top_def, lane_def = (arguments.damage_copy, None) if level == "top" else (None, arguments.damage_copy)
            levels = {level}
        lane_settings = read_level_settings(arguments.lane_settings, ["top_routing_layer", "scan_chains"])
        if "lane" in levels and not arguments.damage_copy:
            check_lane_views(report, settings, library, lane, lane_settings)
        if "lane" in levels:
            if lane_def is None:
                report.item("lane_layout", False, "no lane DEF given")
            else:
                design = read_def(lane_def, settings["reserved_track_layer"] if arguments.final else None, library)
                check_lane_layout(report, settings, library, lane, design, read_sram_row(arguments.lane_floorplan),
                                  arguments.final)
        if "top" in levels:
            if top_def is None:
                report.item("top_layout", False, "no top DEF given")
            else:
                check_top(report, settings, library, lane, read_def(top_def))
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        return 1

    print("\n".join(report.lines))
    if arguments.expect_failure:
        missed = sorted(expected - set(report.failures))
        if missed:
            print(f"FAIL  damaged copy passed {missed}")
            return 1
        print(f"PASS  damaged copy failed as expected: {sorted(expected)}")
        return 0
    print(f"{'FAIL' if report.failures else 'PASS'}  floorplan check, {len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
