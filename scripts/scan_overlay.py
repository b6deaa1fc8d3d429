#!/usr/bin/env python3
"""Carry the scan chains of a routed netlist over to a new synthesized netlist.

Every register of the new netlist that is a scan flop in the routed netlist takes that flop's cell,
its scan enable and the chain neighbour that feeds its scan input. The lanes' scan outputs and the
top's scan_out ports are rewired the same way. Buffers between chain elements are looked through.
Registers that the routed netlist lacks stay plain flops, and the chain report lists them.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def read_directions(lefs):
    """Output pin names of each macro in the LEF files."""
    outputs = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        start = text.index(");", text.index("module ")) + 2
        end = text.rindex("endmodule")
        self.header = text[:start]
        body = text[start:end]
        self.declarations = []
        self.instances = {}
        self.order = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ("input", "output", "wire", "inout"):
                self.declarations.append(statement)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"scan overlay: cannot read the statement '{statement[:80]}' of {path}")
            cell, name, pins = match.groups()
            name = base_name(name)
            connections = {}
            for pin, net in PIN.findall(pins + " "):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                else:
                    connections[pin] = net
            self.instances[name] = [cell, connections]
            self.order.append(name)

    def drivers(self, outputs):
        driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()) and net:
                    driver[net] = (name, pin)
        return driver

    def write(self, path, wires):
        with open(path, "w") as handle:
            handle.write(self.header + "\n")
            for statement in self.declarations:
                handle.write(f"  {statement};\n")
            for wire in sorted(wires):
                handle.write(f"  wire {wire};\n")
            for name in self.order:
                cell, pins = self.instances[name]
                buses = {}
                for pin, net in pins.items():
                    bus = re.match(r"(\w+)\[(\d+)\]$", pin)
                    key = bus.group(1) if bus else pin
                    buses.setdefault(key, []).append((int(bus.group(2)) if bus else None, net_text(net)))
                parts = []
                for pin, bits in buses.items():
                    if bits[0][0] is None:
                        parts.append(f".{pin}({bits[0][1]})")
                    else:
                        ordered = [net for index, net in sorted(bits, reverse=True)]
                        parts.append(f".{pin}({{{', '.join(ordered)}}})")
                body = ",\n    ".join(parts)
                handle.write(f"  {cell} {escaped(name)} (\n    {body}\n  );\n")
            handle.write("endmodule\n")


def base_name(name):
    return name.strip().lstrip("\\")


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


def escaped(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database, with scan")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    routed = Netlist(args.routed)
    new = Netlist(args.new)
    routed_driver = routed.drivers(outputs)

    def is_buffer(cell):
        return re.match(r"(BUFx|HB\dx)", cell) is not None

    def chain_source(net):
        """The register, lane pin or port that feeds a chain net, through buffers."""
        seen = set()
        while net in routed_driver:
            if net in seen:
                raise SystemExit(f"scan overlay: loop of buffers at {net}")
            seen.add(net)
            name, pin = routed_driver[net]
            cell, pins = routed.instances[name]
            if is_buffer(cell):
                net = pins["A"]
                continue
            return (name, pin)
        return ("port", net)

    # CHAIN LINKS OF THE ROUTED NETLIST
    scan_cells = {}
    sources = {}
    enable = {}
    for name, (cell, pins) in routed.instances.items():
        if "SI" in pins:
            scan_cells[name] = cell
            sources[name] = chain_source(pins["SI"])
            enable[name] = chain_source(pins["SE"])
    port_sources = {}
    for name, (cell, pins) in routed.instances.items():
        for pin, net in pins.items():
            if re.match(r"scan_out\[\d+\]$", net) and pin in outputs.get(cell, ()):
                port_sources[net] = chain_source(net)
    lane_outputs = {}
    for name, (cell, pins) in routed.instances.items():
        if cell == "ops_lane":
            for pin, net in pins.items():
                if pin.startswith("scan_out"):
                    lane_outputs[(name, pin)] = net
    if not scan_cells or len(port_sources) != 16:
        raise SystemExit(f"scan overlay: {len(scan_cells)} scan flops and {len(port_sources)} scan_out ports found")
    for name, source in enable.items():
        if source != ("port", "scan_en"):
            raise SystemExit(f"scan overlay: {name} SE is fed by {source}, not by scan_en")

    # NEW NETLIST
    new_driver = new.drivers(outputs)
    missing = [name for name in scan_cells if name not in new.instances]
    if missing:
        raise SystemExit(f"scan overlay: {len(missing)} scan flops of the routed netlist are not in the new one, "
                         f"such as {missing[:5]}")

    wires = set()

    def source_net(source):
        name, pin = source
        if name == "port":
            return pin
        if (name, pin) in lane_outputs:
            return lane_net(name, pin)
        return new.instances[name][1][pin]

    def lane_net(name, pin):
        """A lane's scan output drives a net of its own, as in the routed layout."""
        net = f"{name}_{pin.replace('[', '_').replace(']', '')}_chain"
        cell, pins = new.instances[name]
        old = pins[pin]
        if old != net:
            pins[pin] = net
            wires.add(net)
        return net

    # Each scan_out port takes over the net of the register that ends its chain.
    renames = {}
    for port, source in port_sources.items():
        name, pin = source
        if name == "port" or (name, pin) in lane_outputs:
            continue
        renames[new.instances[name][1][pin]] = port
    for name, (cell, pins) in new.instances.items():
        for pin, net in pins.items():
            if net in renames:
                pins[pin] = renames[net]
            elif re.match(r"scan_out\[\d+\]$", net) and cell == "ops_lane":
                pins[pin] = lane_net(name, pin)
    for port, source in port_sources.items():
        name, pin = source
        if (name, pin) in lane_outputs:
            raise SystemExit(f"scan overlay: {port} is fed by a lane straight, which the layout never does")

    for name, cell in scan_cells.items():
        new_cell, pins = new.instances[name]
        pins["SI"] = source_net(sources[name])
        pins["SE"] = "scan_en"
        new.instances[name][0] = cell
    declared = set()
    for statement in new.declarations:
        if statement.startswith("wire"):
            declared.update(word.strip(",") for word in statement.split()[1:])
    wires -= declared

    plain = [name for name, (cell, pins) in new.instances.items()
             if re.match(r"DFF", cell) and "SI" not in pins]
    new.write(args.out, wires)
    with open(args.report, "w") as handle:
        handle.write(f"scan flops carried over: {len(scan_cells)}\n")
        handle.write(f"scan_out ports rewired: {len(renames)}\n")
        handle.write(f"plain flops left: {len(plain)}\n")
        for name in sorted(plain):
            handle.write(f"  {name} {new.instances[name][0]}\n")
    print(f"scan overlay: {len(scan_cells)} scan flops carried over, {len(plain)} plain flops left")


if __name__ == "__main__":
    sys.exit(main())
