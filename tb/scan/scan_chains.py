#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain tracing through gate-level netlists
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise NetlistError(f"{path}: expected 'module', found '{tokens[position]}'")
            module, position = read_module(tokens, position + 1, path)
            modules[module.name] = module
    return modules


def read_module(tokens, position, path):
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            raise NetlistError(f"{path}: expected '{symbol}', found '{tokens[position]}' in {module.name}")
        position += 1

    def select():
        nonlocal position
        if position < len(tokens) and tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
            else:
                lsb = msb
                position += 3
            return msb, lsb
        return None

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        net = name(token)
        bounds = select() or module.vectors.get(net)
        if bounds is None:
            return [net]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]

    module = Module(name(tokens[position]))
    position += 1
    while tokens[position] != ";":
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            bounds = select()
            while True:
                net = name(tokens[position])
                position += 1
                if bounds:
                    module.vectors[net] = bounds
                if keyword != "wire":
                    module.ports[net] = keyword
                if tokens[position] == ";":
                    break
                expect(",")
            position += 1
        elif keyword == "assign":
            position += 1
            target = expression()
            expect("=")
            source = expression()
            expect(";")
            if len(target) != len(source):
                raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns += list(zip(target, source))
        else:
            cell = keyword
            position += 1
            instance = name(tokens[position])
            position += 1
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = expression() if tokens[position] != ")" else []
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            module.instances[instance] = (cell, pins)
    return module, position + 1


def read_cells(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            cell = Module(match.group(1))
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);",
                                           match.group(2)):
                for port in (n.strip() for n in declaration.group(4).split(",")):
                    if port:
                        cell.ports[port] = declaration.group(1)
                        if declaration.group(2):
                            cell.vectors[port] = (int(declaration.group(2)), int(declaration.group(3)))
            cells[cell.name] = cell
    return cells


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def pin_bits(cell, pin, count):
    """Names of the bits of an instance pin, most significant first."""
    if pin in cell.vectors:
        msb, lsb = cell.vectors[pin]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if len(names) == count:
            return names
    if count != 1:
        raise NetlistError(f"pin {pin} of {cell.name} connects {count} bits")
    return [pin]


class Tracer:
    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.driver = {}
        self.connection = {}
        for net, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(net):
                    self.driver[bit] = ("port", bit)
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)
        for instance, (cell, pins) in module.instances.items():
            child = partitions.get(cell) or cells.get(cell)
            if child is None:
                raise NetlistError(f"no model gives the pins of {cell} ({instance})")
            for pin, bits in pins.items():
                for pin_bit, net in zip(pin_bits(child, pin, len(bits)), bits):
                    self.connection[(instance, pin_bit)] = net
                    if child.ports.get(pin) == "output" and not net.startswith("1'b"):
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = ("cell", instance, pin_bit)
        self.clock_roots = {}

    def port_bits(self, port):
        if port in self.module.vectors:
            msb, lsb = self.module.vectors[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]

    def is_scan_flop(self, instance):
        cell = self.cells.get(self.module.instances[instance][0])
        return cell is not None and "SCD" in cell.ports and "SCE" in cell.ports

    def clock_root(self, net):
        seen = []
        while net not in self.clock_roots:
            seen.append(net)
            source = self.driver.get(net)
            if source is None:
                root = f"undriven {net}"
                break
            if source[0] == "port":
                root = source[1]
                break
            if source[0] == "assign":
                net = source[1]
                continue
            cell = self.module.instances[source[1]][0]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.connection[(source[1], "A")]
            elif CLOCK_GATE.match(cell):
                net = self.connection[(source[1], "CLK")]
            else:
                root = f"{cell} {source[1]}"
                break
        else:
            root = self.clock_roots[net]
        for visited in seen:
            self.clock_roots[visited] = root
        return root

    def trace(self, chain, partition_chains):
        """Walks back from scan_out[chain] to scan_in[chain]."""
        net = f"scan_out[{chain}]"
        length = 0
        invert = 0
        buffers = 0
        members = []
        segments = []
        group = None
        roots = set()
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise NetlistError(f"chain {chain}: net {net} has no driver")
            if source[0] == "port":
                if source[1] != f"scan_in[{chain}]":
                    raise NetlistError(f"chain {chain}: reaches input port {source[1]}, not scan_in[{chain}]")
                break
            if source[0] == "assign":
                net = source[1]
                if net.startswith("1'b"):
                    raise NetlistError(f"chain {chain}: tied to {net}")
                continue
            instance, pin = source[1], source[2]
            cell = self.module.instances[instance][0]
            if BUFFER.match(cell):
                buffers += 1
                net = self.connection[(instance, "A")]
            elif INVERTER.match(cell):
                buffers += 1
                invert ^= 1
                net = self.connection[(instance, "A")]
            elif self.is_scan_flop(instance) and pin in ("Q", "Q_N"):
                if (instance, "SCD") not in self.connection:
                    raise NetlistError(f"chain {chain}: scan input of {instance} is open")
                length += 1
                invert ^= pin == "Q_N"
                members.append(instance)
                roots.add(self.clock_root(self.connection[(instance, "CLK")]))
                net = self.connection[(instance, "SCD")]
            elif cell in partition_chains and pin.startswith("scan_out["):
                group = group if group is not None else instance
                inner = int(pin[len("scan_out["):-1])
                inner_length, inner_invert = partition_chains[cell][inner]
                length += inner_length
                invert ^= inner_invert
                segments.append(f"{instance} chain {inner}")
                roots.add(self.clock_root(self.connection[(instance, "clk")]))
                net = self.connection[(instance, f"scan_in[{inner}]")]
            else:
                raise NetlistError(f"chain {chain}: net {net} is driven by {cell} {instance} pin {pin}, "
                                   "neither a buffer nor a scan flop")
            if net.startswith("1'b"):
                raise NetlistError(f"chain {chain}: tied to {net} at {instance}")
        if length == 0:
            raise NetlistError(f"chain {chain}: holds no flop")
        return {"length": length, "invert": invert, "buffers": buffers, "group": group,
                "members": members, "segments": segments, "clocks": sorted(roots)}


def trace_module(module, cells, partition_chains, partitions):
    tracer = Tracer(module, cells, partitions)
    if "scan_out" not in module.vectors:
        raise NetlistError(f"{module.name} has no scan_out vector port")
    msb, lsb = module.vectors["scan_out"]
    chains = []
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        chains.append(tracer.trace(chain, partition_chains))

    owner = {}
    for index, chain in enumerate(chains):
        for member in chain["members"]:
            if member in owner:
                raise NetlistError(f"{member} sits on chains {owner[member]} and {index}")
            owner[member] = index
    off_chain = sorted(i for i in module.instances if tracer.is_scan_flop(i) and i not in owner)
    return chains, off_chain


# -----------------------------------------------------------------------------
# Bench inputs
# -----------------------------------------------------------------------------

def write_bench_inputs(module, chains, folder):
    held_high = {"rst_n", "hresetn", "scan_en", "test_mode"}
    clocks = {"clk", "hclk"}
    lines = [f"  {module.name} dut ("]
    connections = []
    for port, direction in module.ports.items():
        if port in ("scan_in", "scan_out") or port in clocks:
            connections.append(f"    .{port}({'clk' if port in clocks else port})")
        elif direction == "input":
            connections.append(f"    .{port}('{1 if port in held_high else 0})")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    (folder / "scan_dut.svh").write_text("\n".join(lines) + "\n")

    # Chains through one partition instance share a group
    groups = sorted({chain["group"] for chain in chains if chain["group"]})
    with open(folder / "scan_chains.hex", "w") as table:
        for index, chain in enumerate(chains):
            group = groups.index(chain["group"]) if chain["group"] else index
            table.write(f"{chain['length']:08x} {chain['invert']:08x} {group:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.models)
        partitions = {}
        partition_chains = {}
        failed = False
        for entry in arguments.partition:
            name, path = entry.split("=", 1)
            modules = read_netlists([path])
            if name not in modules:
                raise NetlistError(f"{path} holds no module {name}")
            chains, off_chain = trace_module(modules[name], cells, {}, {})
            failed |= report(name, chains, off_chain)
            partitions[name] = modules[name]
            partition_chains[name] = [(c["length"], c["invert"]) for c in chains]

        modules = read_netlists([arguments.netlist])
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {arguments.top}")
        top = modules[arguments.top]
        chains, off_chain = trace_module(top, cells, partition_chains, partitions)
        failed |= report(arguments.top, chains, off_chain)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN FAIL trace: {error}")
        return 1
    if failed:
        return 1

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_bench_inputs(top, chains, folder)
    (folder / "scan_chains.json").write_text(json.dumps(chains, indent=1))
    print(f"CHAINS {len(chains)} LONGEST {max(c['length'] for c in chains)}")
    return 0


def report(name, chains, off_chain):
    failed = False
    for index, chain in enumerate(chains):
        mixed = len(chain["clocks"]) > 1
        print(f"{name} chain {index:2d}: {chain['length']:5d} flops  {chain['buffers']:3d} buffers"
              f"  {'inverting' if chain['invert'] else 'true'}  clock {' '.join(chain['clocks'])}")
        if mixed:
            print(f"SCAN FAIL trace: {name} chain {index} mixes clocks {' '.join(chain['clocks'])}")
            failed = True
    if off_chain:
        print(f"SCAN FAIL trace: {name} has {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        failed = True
    return failed


if __name__ == "__main__":
    sys.exit(main())
