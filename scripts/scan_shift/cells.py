import gzip
import itertools
import re

# LIBERTY FUNCTIONS

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tree, rest = _or(tokens)
    if rest:
        raise ValueError(f"cannot read function {text!r}")
    return tree


def _or(tokens):
    left, tokens = _xor(tokens)
    while tokens and tokens[0] in ("+", "|"):
        right, tokens = _xor(tokens[1:])
        left = ("or", left, right)
    return left, tokens


def _xor(tokens):
    left, tokens = _and(tokens)
    while tokens and tokens[0] == "^":
        right, tokens = _and(tokens[1:])
        left = ("xor", left, right)
    return left, tokens


# Liberty also takes two operands side by side as an AND.
def _and(tokens):
    left, tokens = _unary(tokens)
    while tokens and (tokens[0] in ("*", "&") or tokens[0] not in ("+", "|", "^", ")")):
        if tokens[0] in ("*", "&"):
            tokens = tokens[1:]
        right, tokens = _unary(tokens)
        left = ("and", left, right)
    return left, tokens


def _unary(tokens):
    if not tokens:
        raise ValueError("function ends early")
    if tokens[0] == "!":
        operand, tokens = _unary(tokens[1:])
        node = ("not", operand)
    elif tokens[0] == "(":
        node, tokens = _or(tokens[1:])
        if not tokens or tokens[0] != ")":
            raise ValueError("unbalanced parenthesis")
        tokens = tokens[1:]
    elif tokens[0] in ("0", "1"):
        node = ("const", int(tokens[0]))
        tokens = tokens[1:]
    else:
        node = ("var", tokens[0])
        tokens = tokens[1:]
    while tokens and tokens[0] == "'":
        node = ("not", node)
        tokens = tokens[1:]
    return node, tokens


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


# LIBERTY READER
# Only the groups and attributes that describe a cell's logic are kept.

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}           # name: {"direction", "function", ...}
        self.order = []
        self.state = None        # ("ff" | "latch", variables, attributes)
        self.gating = None       # clock_gating_integrated_cell value
        self.statetable = False

    def inputs(self):
        return [pin for pin in self.order if self.pins[pin].get("direction") == "input"]

    def outputs(self):
        return [pin for pin in self.order if self.pins[pin].get("direction") == "output"]

    def is_sequential(self):
        return self.state is not None or self.statetable


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            _read_one(handle, cells)
    return cells


def _read_one(handle, cells):
    stack = []
    cell = None
    pin = None
    state = None
    pending = ""
    for line in handle:
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1]
            continue
        line = pending + line
        pending = ""
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif cell is not None and kind == "pin" and len(stack) == 3:
                pin = cell.pins.setdefault(name, {})
                cell.order.append(name)
            elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                state = {}
                cell.state = (kind, [part.strip() for part in name.split(",")], state)
            elif cell is not None and kind == "statetable" and len(stack) == 3:
                cell.statetable = True
            if line.count("}") >= line.count("{"):
                stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if len(stack) == 2:
                if key == "area":
                    cell.area = float(value)
                elif key == "clock_gating_integrated_cell":
                    cell.gating = value
            elif len(stack) == 3 and stack[-1] == "pin" and pin is not None:
                pin[key] = value
            elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                state[key] = value
        closing = line.count("}") - line.count("{")
        for _ in range(max(0, closing)):
            if stack:
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind == "pin":
                    pin = None


# CELL ROLES

def scan_role(cell):
    """For a scan flop, the enable pin, the scan input pin and the inversion of each output."""
    if cell.state is None or cell.state[0] != "ff":
        return None
    names, attributes = cell.state[1], cell.state[2]
    if "next_state" not in attributes:
        return None
    next_state = parse_function(attributes["next_state"])
    inputs = [pin for pin in variables(next_state)]
    for enable, scan in itertools.permutations(inputs, 2):
        others = [pin for pin in inputs if pin not in (enable, scan)]
        if not others:
            continue
        sense = set()
        for bits in itertools.product((0, 1), repeat=len(others)):
            values = dict(zip(others, bits))
            values[enable] = 1
            row = []
            for value in (0, 1):
                values[scan] = value
                row.append(evaluate(next_state, values))
            sense.add(tuple(row))
        if sense not in ({(0, 1)}, {(1, 0)}):
            continue
        state_of = {0: sense.pop()[0], 1: None}
        state_of[1] = 1 - state_of[0]
        outputs = {}
        for output in cell.outputs():
            function = cell.pins[output].get("function")
            if not function:
                continue
            tree = parse_function(function)
            row = []
            for value in (0, 1):
                state = state_of[value]
                row.append(evaluate(tree, {names[0]: state, names[1]: 1 - state}))
            if row == [0, 1]:
                outputs[output] = 0
            elif row == [1, 0]:
                outputs[output] = 1
        return {"enable": enable, "scan": scan, "outputs": outputs}
    return None


def clock_edge(cell):
    """1 for a rising-edge flop, 0 for a falling-edge one."""
    tree = parse_function(cell.state[2]["clocked_on"])
    if tree[0] == "var":
        return 1
    if tree[0] == "not" and tree[1][0] == "var":
        return 0
    raise ValueError(f"{cell.name}: clock {cell.state[2]['clocked_on']!r} is not a single pin")


def clock_pin(cell):
    return sorted(variables(parse_function(cell.state[2]["clocked_on"])))[0]


_pass_cache = {}


def pass_through(cell, pin):
    """The inversion from input pin to the single output, or None where other inputs matter."""
    key = (cell.name, pin)
    if key in _pass_cache:
        return _pass_cache[key]
    result = None
    outputs = cell.outputs()
    if not cell.is_sequential() and cell.gating is None and len(outputs) == 1:
        function = cell.pins[outputs[0]].get("function")
        if function:
            tree = parse_function(function)
            others = sorted(variables(tree) - {pin})
            senses = set()
            for bits in itertools.product((0, 1), repeat=len(others)):
                values = dict(zip(others, bits))
                row = []
                for value in (0, 1):
                    values[pin] = value
                    row.append(evaluate(tree, values))
                senses.add(tuple(row))
            if senses == {(0, 1)}:
                result = 0
            elif senses == {(1, 0)}:
                result = 1
    _pass_cache[key] = result
    return result


# SIMULATION MODELS
# Flops update with nonblocking assignments, so a flop on a deeper clock branch (a clock gate or
# tree buffers) still samples its neighbour's old value in a zero-delay run.

def verilog_model(cell):
    ports = [pin for pin in cell.order if cell.pins[pin].get("direction") in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell.pins[pin]['direction']} {pin};")

    if cell.gating is not None:
        clock = next(pin for pin in ports if cell.pins[pin].get("clock_gate_clock_pin") == "true")
        enable = next(pin for pin in ports if cell.pins[pin].get("clock_gate_enable_pin") == "true")
        test = [pin for pin in ports if cell.pins[pin].get("clock_gate_test_pin") == "true"]
        output = next(pin for pin in ports if cell.pins[pin].get("clock_gate_out_pin") == "true")
        if not cell.gating.startswith("latch_posedge"):
            raise ValueError(f"{cell.name}: clock gate {cell.gating} is not modelled")
        latched = enable
        if test and "precontrol" in cell.gating:
            latched = f"{enable} | {test[0]}"
        lines.append("  reg enable_latched;")
        lines.append(f"  always @* if (!{clock}) enable_latched = {latched};")
        if test and "postcontrol" in cell.gating:
            lines.append(f"  assign {output} = {clock} & (enable_latched | {test[0]});")
        else:
            lines.append(f"  assign {output} = {clock} & enable_latched;")
        lines.append("endmodule")
        return "\n".join(lines)

    if cell.statetable:
        raise ValueError(f"{cell.name}: state table is not modelled")

    if cell.state is not None:
        kind, names, attributes = cell.state
        lines.append(f"  reg {names[0]};")
        if len(names) > 1:
            lines.append(f"  wire {names[1]} = ~{names[0]};")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear:
            lines.append(f"  wire clear_active = {to_verilog(parse_function(clear))};")
        if preset:
            lines.append(f"  wire preset_active = {to_verilog(parse_function(preset))};")
        if kind == "ff":
            edge = "posedge" if clock_edge(cell) else "negedge"
            events = [f"{edge} {clock_pin(cell)}"]
            events += ["posedge clear_active"] if clear else []
            events += ["posedge preset_active"] if preset else []
            body = f"{names[0]} <= {to_verilog(parse_function(attributes['next_state']))};"
            if preset:
                body = f"if (preset_active) {names[0]} <= 1'b1; else {body}"
            if clear:
                body = f"if (clear_active) {names[0]} <= 1'b0; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            enable = to_verilog(parse_function(attributes["enable"]))
            data = to_verilog(parse_function(attributes["data_in"]))
            body = f"if ({enable}) {names[0]} = {data};"
            if preset:
                body = f"if (preset_active) {names[0]} = 1'b1; else {body}"
            if clear:
                body = f"if (clear_active) {names[0]} = 1'b0; else {body}"
            lines.append(f"  always @* {body}")

    for pin in cell.outputs():
        function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
        if not function:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines)
