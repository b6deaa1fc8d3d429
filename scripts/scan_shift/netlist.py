import re

# STRUCTURAL VERILOG READER
# Takes what the synthesis and layout tools write: module headers, port and wire declarations,
# assign statements and instances with named connections.

TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}.,;:=\#])
    )""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            return tokens
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read netlist near {text[position:position + 60]!r}")
        tokens.append(match.group(match.lastgroup))
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.directions = {}     # name: input | output | inout
        self.ranges = {}         # name: (msb, lsb) for vectors
        self.assigns = []        # (lhs bits, rhs bits)
        self.instances = []      # (master, name, {pin: bits})

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [("'", (value >> shift) & 1) for shift in reversed(range(width))]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit is None:
        value = int(digits)
        bits = [("'", (value >> shift) & 1) for shift in reversed(range(width))]
    else:
        for digit in digits:
            if digit in "xz?":
                bits += [("'", "x")] * per_digit
            else:
                value = int(digit, 16)
                bits += [("'", (value >> shift) & 1) for shift in reversed(range(per_digit))]
    bits = bits[-width:]
    return [("'", 0)] * (width - len(bits)) + bits


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                modules[module.name] = module
            elif token == "`":
                continue
            else:
                raise ValueError(f"unexpected {token!r} outside a module")
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.declaration(module, token, in_header=True)
                    continue
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind, in_header=False):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        vector = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if vector is not None:
                module.ranges[name] = vector
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if in_header:
                    module.ports.append(name)
            if self.peek() == ",":
                self.take(",")
                if in_header and self.peek() in ("input", "output", "inout"):
                    return
                continue
            if not in_header:
                self.take(";")
            return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(token, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(token, msb)]
        return module.bits(token)

    def assign(self, module):
        while True:
            lhs = self.expression(module)
            self.take("=")
            rhs = self.expression(module)
            module.assigns.append((lhs, rhs))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    return modules


# FLATTENING
# Every bit of every net gets a number; ports and assign statements join numbers.

class Flat:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.parent = []
        self.leaves = []          # (path, master, {pin: [net]})
        self.constants = {0: self.new(), 1: self.new(), "x": self.new()}
        self.ports = {}
        bindings = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                bindings[bit] = self.new()
                self.ports[bit] = bindings[bit]
        self.elaborate(self.top, "", bindings)
        self.roots = [self.find(net) for net in range(len(self.parent))]

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def elaborate(self, module, prefix, bindings):
        local = dict(bindings)

        def net(bit):
            if bit[0] == "'":
                return self.constants[bit[1]]
            if bit not in local:
                local[bit] = self.new()
            return local[bit]

        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                rhs = ([("'", 0)] * len(lhs) + rhs)[-len(lhs):]
            for left, right in zip(lhs, rhs):
                self.join(net(left), net(right))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                child_bindings = {}
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise ValueError(f"{path}: {master} has no port {pin}")
                    targets = child.bits(pin)
                    bits = ([None] * len(targets) + bits)[-len(targets):]
                    for target, bit in zip(targets, bits):
                        if bit is not None:
                            child_bindings[target] = net(bit)
                self.elaborate(child, path + "/", child_bindings)
            else:
                self.leaves.append((path, master, {pin: [net(bit) for bit in bits]
                                                   for pin, bits in connections.items()}))
