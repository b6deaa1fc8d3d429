#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells as cell_library  # noqa: E402
from netlist import Flat, read_netlists  # noqa: E402

PERIOD = 10           # ns, shift clock
DRIVE = 6             # ns after the cycle starts, one after the rising edge at 5
SAMPLE = 14           # ns after the cycle starts, one before the next rising edge


class CheckError(Exception):
    pass


# DESIGN

def load(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
    flat = Flat(modules, args.top)
    library = cell_library.read_liberty(args.liberty)
    masters = {master for _, master, _ in flat.leaves}
    missing = sorted(master for master in masters if master not in library and master not in model_modules(args))
    unconnected = {master for _, master, pins in flat.leaves if not any(pins.values())}
    missing = [master for master in missing if master not in unconnected]
    if missing:
        raise CheckError(f"no Liberty cell or model for {', '.join(missing[:10])}")
    return flat, library


def model_modules(args):
    names = set()
    for path in args.model:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.MULTILINE))
    return names


def port_bits(flat, name):
    bits = sorted((bit for bit in flat.ports if bit[0] == name), key=lambda bit: bit[1] if bit[1] is not None else 0)
    if not bits:
        raise CheckError(f"{flat.top.name} has no port {name}")
    return bits


# CHAIN DISCOVERY
# From each scan input port the chain is followed through buffers and inverters to the scan pin
# of the next scan flop, and from that flop's output on to the next, until a scan output port.

class Chains:
    def __init__(self, flat, library, args):
        self.flat = flat
        self.library = library
        self.args = args
        self.loads = {}
        self.drivers = {}
        self.roles = {}
        for index, (path, master, pins) in enumerate(flat.leaves):
            cell = library.get(master)
            if cell is None:
                continue
            for pin, nets in pins.items():
                direction = cell.pins.get(pin, {}).get("direction")
                for net in nets:
                    root = flat.roots[net]
                    if direction == "input":
                        self.loads.setdefault(root, []).append((index, pin))
                    elif direction == "output":
                        self.drivers.setdefault(root, []).append((index, pin))
            if master not in self.roles:
                self.roles[master] = cell_library.scan_role(cell)
        self.outputs = {}
        for bit, net in flat.ports.items():
            if flat.top.directions[bit[0]] == "output":
                self.outputs.setdefault(flat.roots[net], []).append(bit)
        self.clock_port = flat.roots[flat.ports[(args.clock, None)]] if (args.clock, None) in flat.ports else None
        if self.clock_port is None:
            raise CheckError(f"{flat.top.name} has no clock port {args.clock}")
        self.clock_cache = {}

    def role(self, index):
        return self.roles.get(self.flat.leaves[index][1])

    def scan_flops(self):
        return [index for index in range(len(self.flat.leaves)) if self.role(index)]

    def endpoints(self, root, parity, seen):
        found = []
        for bit in self.outputs.get(root, []):
            if bit[0] == self.args.scan_out:
                found.append(("port", bit, parity))
        for index, pin in self.loads.get(root, []):
            path, master, pins = self.flat.leaves[index]
            role = self.role(index)
            if role and pin == role["scan"]:
                found.append(("flop", index, parity))
                continue
            cell = self.library[master]
            inversion = cell_library.pass_through(cell, pin)
            if inversion is None:
                continue
            output = cell.outputs()[0]
            for net in pins.get(output, []):
                next_root = self.flat.roots[net]
                if next_root not in seen:
                    seen.add(next_root)
                    found += self.endpoints(next_root, parity ^ inversion, seen)
        return found

    # The edge at which a flop samples, after inversions on its clock path back to the clock port.
    def clock_parity(self, root, depth=0):
        if root in self.clock_cache:
            return self.clock_cache[root]
        if root == self.clock_port:
            return 0
        if depth > 200:
            raise CheckError("clock path longer than 200 cells or in a loop")
        drivers = self.drivers.get(root, [])
        if len(drivers) != 1:
            raise CheckError(f"clock net has {len(drivers)} drivers and does not reach port {self.args.clock}")
        index, pin = drivers[0]
        path, master, pins = self.flat.leaves[index]
        cell = self.library[master]
        if cell.gating is not None:
            clock = next(name for name in cell.order if cell.pins[name].get("clock_gate_clock_pin") == "true")
            parity = self.clock_parity(self.flat.roots[pins[clock][0]], depth + 1)
        else:
            inputs = [name for name in cell.inputs() if pins.get(name)]
            if len(inputs) != 1 or cell_library.pass_through(cell, inputs[0]) is None:
                raise CheckError(f"clock passes through {path} ({master}), which is neither a buffer, an inverter nor a clock gate")
            parity = cell_library.pass_through(cell, inputs[0]) ^ self.clock_parity(self.flat.roots[pins[inputs[0]][0]], depth + 1)
        self.clock_cache[root] = parity
        return parity

    def rising(self, index):
        path, master, pins = self.flat.leaves[index]
        cell = self.library[master]
        clock = cell_library.clock_pin(cell)
        if not pins.get(clock):
            raise CheckError(f"{path} has no clock")
        return cell_library.clock_edge(cell) ^ self.clock_parity(self.flat.roots[pins[clock][0]])

    def trace(self, chain, start):
        members = []
        parity = 0
        visited = set()
        sources = [(self.flat.roots[start], 0)]
        while True:
            found = []
            for root, source_parity in sources:
                found += self.endpoints(root, parity ^ source_parity, {root})
            unique = {(kind, key): hop for kind, key, hop in found}
            if not unique:
                after = self.flat.leaves[members[-1]][0] if members else f"{self.args.scan_in}[{chain}]"
                raise CheckError(f"chain {chain} is broken after {after}: it reaches neither a scan flop nor {self.args.scan_out}")
            if len(unique) > 1:
                names = [key[1] if key[0] == "port" else self.flat.leaves[key[1]][0] for key in unique]
                raise CheckError(f"chain {chain} forks after {len(members)} flops, to {', '.join(map(str, names[:4]))}")
            (kind, key), parity = next(iter(unique.items()))
            if kind == "port":
                if key[1] != chain:
                    raise CheckError(f"chain {chain} ends at {key[0]}[{key[1]}]")
                return members, parity
            if key in visited:
                raise CheckError(f"chain {chain} loops back to {self.flat.leaves[key][0]}")
            visited.add(key)
            members.append(key)
            role = self.role(key)
            path, master, pins = self.flat.leaves[key]
            sources = [(self.flat.roots[pins[output][0]], inversion)
                       for output, inversion in role["outputs"].items() if pins.get(output)]


# A bit driven in cycle 0 moves one flop at each sampling edge of that flop's kind, and is read
# just before a rising edge. A falling-edge flop ahead of a rising-edge one takes half a cycle.
def latency(edges):
    time_now = DRIVE
    for rising in edges:
        offset = 5 if rising else 0
        time_now = ((time_now - offset) // PERIOD + 1) * PERIOD + offset
    return max(0, -(-(time_now - SAMPLE) // PERIOD))


# BENCH

def pattern(chain, length):
    generator = random.Random(1000 + chain)
    head = [0, 0, 1, 1, 0, 1, 0, 1, 1, 1, 0, 0, 0]
    return (head + [generator.randint(0, 1) for _ in range(length)])[:length]


def write_bench(flat, args, results, path):
    top = flat.top
    scan_width = len(port_bits(flat, args.scan_in))
    bits = args.bits
    cycles = max(result["latency"] for result in results) + bits + 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for port in top.ports:
        width = len(top.bits(port))
        vector = f"[{width - 1}:0] " if port in top.ranges else ""
        if top.directions[port] == "input":
            lines.append(f"  reg {vector}{port};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines.append(f"  {top.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")
    lines.append(f"  reg [{bits - 1}:0] pattern [0:{scan_width - 1}];")
    lines.append(f"  integer delay [0:{scan_width - 1}];")
    lines.append(f"  reg invert [0:{scan_width - 1}];")
    lines.append(f"  integer errors [0:{scan_width - 1}];")
    lines.append("  integer cycle, chain, offset, failed;")
    lines.append("  reg expected;")
    lines.append("")
    lines.append("  initial begin")
    for result in results:
        chain = result["chain"]
        value = "".join(str(bit) for bit in reversed(pattern(chain, bits)))
        lines.append(f"    pattern[{chain}] = {bits}'b{value};")
        lines.append(f"    delay[{chain}] = {result['latency']};")
        lines.append(f"    invert[{chain}] = 1'b{result['inverted']};")
        lines.append(f"    errors[{chain}] = 0;")
    for port in top.ports:
        if top.directions[port] != "input":
            continue
        if port == args.clock:
            lines.append(f"    {port} = 1'b0;")
        elif port == args.scan_enable:
            lines.append(f"    {port} = 1'b1;")
        else:
            lines.append(f"    {port} = 'bx;")
    lines.append(f"    #{DRIVE};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {scan_width}; chain = chain + 1)")
    lines.append(f"        {args.scan_in}[chain] = cycle < {bits} ? pattern[chain][cycle] : 1'bx;")
    lines.append(f"      #{SAMPLE - DRIVE};")
    lines.append(f"      for (chain = 0; chain < {scan_width}; chain = chain + 1) begin")
    lines.append("        offset = cycle - delay[chain];")
    lines.append(f"        if (offset >= 0 && offset < {bits}) begin")
    lines.append("          expected = pattern[chain][offset] ^ invert[chain];")
    lines.append(f"          if ({args.scan_out}[chain] !== expected) begin")
    lines.append("            if (errors[chain] < 3)")
    lines.append(f"              $display(\"scan shift: chain %0d bit %0d read %b, expected %b, cycle %0d\", chain, offset, {args.scan_out}[chain], expected, cycle);")
    lines.append("            errors[chain] = errors[chain] + 1;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append(f"      #{PERIOD - SAMPLE + DRIVE};")
    lines.append("    end")
    lines.append("    failed = 0;")
    lines.append(f"    for (chain = 0; chain < {scan_width}; chain = chain + 1) begin")
    lines.append(f"      $display(\"scan shift: chain %0d, %0d of {bits} bits wrong\", chain, errors[chain]);")
    lines.append("      if (errors[chain] != 0) failed = failed + 1;")
    lines.append("    end")
    lines.append("    $display(\"scan shift: done, %0d chains failed\", failed);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append(f"  always #{PERIOD // 2} {args.clock} = ~{args.clock};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The kit's cell Verilog holds regular-Vt cells only, so a cell of another Vt becomes a wrapper
# around its regular-Vt twin when that Verilog is used.
def write_models(flat, library, args, path):
    defined = model_modules(args) | set(flat.modules)
    kit = set()
    for model in args.cell_verilog:
        with open(model) as handle:
            kit.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.MULTILINE))
    blocks = []
    for master in sorted({master for _, master, _ in flat.leaves}):
        twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        if master in defined or master in kit:
            continue
        if twin in kit and master in library:
            cell = library[master]
            ports = [pin for pin in cell.order if cell.pins[pin].get("direction") in ("input", "output")]
            lines = [f"module {master} ({', '.join(ports)});"]
            lines += [f"  {cell.pins[pin]['direction']} {pin};" for pin in ports]
            lines.append(f"  {twin} regular ({', '.join(f'.{pin}({pin})' for pin in ports)});")
            lines.append("endmodule")
            blocks.append("\n".join(lines))
        elif master in library:
            blocks.append(cell_library.verilog_model(library[master]))
        else:
            blocks.append(f"module {master};\nendmodule")
    with open(path, "w") as handle:
        handle.write("\n\n".join(blocks) + "\n")


# RUN

def discover(args):
    flat, library = load(args)
    chains = Chains(flat, library, args)
    inputs = port_bits(flat, args.scan_in)
    outputs = port_bits(flat, args.scan_out)
    if len(inputs) != len(outputs):
        raise CheckError(f"{len(inputs)} scan inputs against {len(outputs)} scan outputs")
    results = []
    on_chains = set()
    for bit in inputs:
        chain = bit[1] if bit[1] is not None else 0
        members, parity = chains.trace(chain, flat.ports[bit])
        if not members:
            raise CheckError(f"chain {chain} holds no scan flop")
        edges = [chains.rising(index) for index in members]
        on_chains.update(members)
        results.append({
            "chain": chain,
            "length": len(members),
            "falling": edges.count(0),
            "latency": latency(edges),
            "inverted": parity,
            "first": flat.leaves[members[0]][0],
            "last": flat.leaves[members[-1]][0],
            "members": [flat.leaves[index][0] for index in members],
        })
    stray = [flat.leaves[index][0] for index in chains.scan_flops() if index not in on_chains]
    spares = [name for name in stray if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare)]
    if spares:
        print(f"scan shift: {len(spares)} spare flops outside the chains ({', '.join(args.spare)}): "
              f"a spare flop joins a chain only when a metal change takes it")
    stray = [name for name in stray if name not in spares]
    if stray:
        raise CheckError(f"{len(stray)} scan flops are on no chain, such as {', '.join(stray[:5])}")
    return flat, library, results


def run(args):
    os.makedirs(args.work, exist_ok=True)
    flat, library, results = discover(args)
    for result in results:
        print(f"scan shift: chain {result['chain']}: {result['length']} flops ({result['falling']} on the falling edge), "
              f"read after {result['latency']} cycles, {'inverted' if result['inverted'] else 'not inverted'}, "
              f"{result['first']} to {result['last']}")
    with open(os.path.join(args.work, "chains.json"), "w") as handle:
        json.dump(results, handle, indent=1)

    bench = os.path.join(args.work, "bench.v")
    models = os.path.join(args.work, "cells.v")
    write_bench(flat, args, results, bench)
    write_models(flat, library, args, models)

    program = os.path.join(args.work, "bench.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_bench", bench, models] + args.cell_verilog + args.model + args.netlist
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0:
        raise CheckError(f"the netlist did not compile, see {compile_log}")

    run_log = os.path.join(args.work, "run.log")
    start = time.time()
    try:
        with open(run_log, "w") as log:
            status = subprocess.run(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    with open(run_log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("scan shift: chain") and "bits wrong" not in line:
            print(line)
    summary = re.search(r"scan shift: done, (\d+) chains failed", text)
    if status != 0 or not summary:
        raise CheckError(f"the simulation stopped early (exit {status}), see {run_log}")
    failed = int(summary.group(1))
    if failed:
        raise CheckError(f"{failed} of {len(results)} chains shifted a wrong pattern, see {run_log}")
    lengths = ", ".join(str(result["length"]) for result in results)
    print(f"SCAN SHIFT PASS: {flat.top.name}, {len(results)} chains of {lengths} flops, "
          f"{args.bits} bits each, {time.time() - start:.0f} s")


# DAMAGE
# A copy of the first netlist with one mid-chain flop changed, for the check to reject.

def damage(args):
    flat, library, results = discover(args)
    chain = results[0]
    candidates = [name for name in chain["members"] if "/" not in name]
    if not candidates:
        raise CheckError(f"chain 0 has no flop in module {args.top}")
    victim = candidates[len(candidates) // 2]
    index = next(index for index, leaf in enumerate(flat.leaves) if leaf[0] == victim)
    role = Chains(flat, library, args).role(index)
    pin = role["enable"] if args.mode == "enable" else role["scan"]

    with open(args.netlist[0]) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(victim) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement = text[start.start():end]
    changed, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", statement)
    if count != 1:
        raise CheckError(f"pin {pin} of {victim} not found once in {args.netlist[0]}")
    with open(args.output, "w") as handle:
        handle.write(text[:start.start()] + changed + text[end:])
    print(f"scan shift: {args.output} has {pin} of {victim} (chain 0, flop "
          f"{chain['members'].index(victim) + 1} of {chain['length']}) tied to 0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "damage"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--cell-verilog", action="append", default=[])
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--bits", type=int, default=96)
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--mode", choices=["enable", "cut"], default="enable")
    parser.add_argument("--output")
    parser.add_argument("--spare", action="append", default=[],
                        help="name pattern of spare flops, which may stand outside the chains")
    args = parser.parse_args()
    for path in args.netlist + args.liberty + args.model + args.cell_verilog:
        if not os.path.isfile(path):
            print(f"SCAN SHIFT FAIL: {path} is missing")
            return 1
    try:
        if args.action == "run":
            run(args)
        else:
            damage(args)
    except (CheckError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"SCAN SHIFT FAIL: {args.top}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
