#!/usr/bin/env python3
# Usage: scripts/scan_shift.py --level tile|top --netlist NETLIST.v [--tile-netlist TILE.v] --out DIR
import argparse
import collections
import glob
import os
import re
import sys

TILE = "corr_tile"
TOP = "libra_corr"
CHAIN_COUNTS = {TILE: 4, TOP: 33}
KIT_MODELS = "platforms/asap7/verilog/stdcell"
OWN_MODELS = ("tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram7_256x256.v")
FLAVOURS = ("R", "L", "SL")

CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDALONE = {"endmodule", "endprimitive", "specify", "endspecify", "table", "endtable", "begin", "end"}

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*|\s+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<other>.)",
    re.DOTALL,
)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


Instance = collections.namedtuple("Instance", "master name connections")


# NETLIST READER
def statements(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    statement = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value + " "
        elif value in STANDALONE:
            if statement:
                yield statement
            yield [value]
            statement = []
            continue
        statement.append(value)
        if value == ";":
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"{path}: statement without ';' at the end of the file")


def read_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        parts = tokens[index + 1:close]
        if len(parts) != 3 or parts[1] != ":":
            raise NetlistError(f"cannot read range {' '.join(parts)}")
        return (int(parts[0]), int(parts[2])), close + 1
    return None, index


def expression_bits(module, tokens):
    # A connection is a net, a bit or part select, a constant, or a concatenation of these.
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if token[0].isdigit():
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(\w+)", token)
            if not match or match.group(2).lower() != "b":
                raise NetlistError(f"module {module.name}: constant {token} is not binary")
            width = int(match.group(1) or len(match.group(3)))
            value = match.group(3).replace("_", "").rjust(width, "0")[-width:]
            bits.extend(f"1'b{bit}" for bit in value)
            index += 1
            continue
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            parts = tokens[index + 1:close]
            index = close + 1
            if len(parts) == 1:
                bits.append(f"{name}[{int(parts[0])}]")
            elif len(parts) == 3 and parts[1] == ":":
                msb, lsb = int(parts[0]), int(parts[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                raise NetlistError(f"module {module.name}: cannot read select on {name}")
        else:
            bits.extend(module.bits(name))
    return bits


def parse_instance(module, tokens):
    master, name = tokens[0].rstrip(), tokens[1]
    if tokens[2] != "(" or tokens[-2] != ")":
        raise NetlistError(f"module {module.name}: cannot read statement {' '.join(tokens[:4])}")
    connections = {}
    index = 3
    while index < len(tokens) - 2:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise NetlistError(f"module {module.name}: instance {name} is not connected by name")
        pin = tokens[index + 1]
        depth = 0
        end = index + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections[pin] = tokens[index + 3:end]
        index = end + 1
    module.instances.append(Instance(master, name, connections))


def read_verilog(path, modules):
    current = None
    skipping = False
    for tokens in statements(path):
        first = tokens[0]
        if first in ("specify", "table"):
            skipping = True
        elif first in ("endspecify", "endtable"):
            skipping = False
        if skipping:
            continue
        if first in ("module", "macromodule"):
            current = Module(tokens[1].rstrip())
            if current.name in modules:
                raise NetlistError(f"{path}: module {current.name} defined twice")
            modules[current.name] = current
        elif first == "endmodule":
            current = None
        elif current is None:
            continue
        elif first in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
            index = 1
            while index < len(tokens) and tokens[index] in ("wire", "reg", "logic", "signed"):
                index += 1
            span, index = read_range(tokens, index)
            for name in tokens[index:-1]:
                if name in (",", "=") or not re.match(r"[\\A-Za-z_]", name):
                    continue
                if span:
                    current.ranges[name] = span
                if first in ("input", "output", "inout"):
                    current.directions[name] = first
        elif first == "assign":
            equal = tokens.index("=")
            current.assigns.append((tokens[1:equal], tokens[equal + 1:-1]))
        elif first in ("and", "or", "not", "buf", "nand", "nor", "xor", "xnor", "always", "initial", "if",
                       "parameter", "localparam", "integer"):
            continue
        elif len(tokens) > 3 and tokens[2] == "(":
            parse_instance(current, tokens)
    return modules


# CELL MODELS
def kit_files(flow_home):
    paths = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*.v")))
    if not paths:
        raise NetlistError(f"no cell models in {os.path.join(flow_home, KIT_MODELS)}")
    return paths


def kit_models(flow_home):
    # The kit gives RVT models alone, and the LVT and SLVT cells share their function.
    models = {}
    for path in kit_files(flow_home):
        with open(path, encoding="utf-8", errors="replace") as stream:
            text = stream.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            base, ports, body = match.groups()
            function = re.split(r"//\s*Timing|\bspecify\b", body)[0]
            models[base] = (ports.replace(" ", ""), function.rstrip())
    return models


# Sequential cells get models with non-blocking updates. The kit's primitives update in the active region, so a
# flop behind a deeper clock buffer would already see its neighbour's new value in a zero-delay run.
SEQUENTIAL = {
    "SDFH": "  output reg QN;\n  input D, SE, SI, CLK;\n\n  always @(posedge CLK)\n    QN <= SE ? ~SI : ~D;\n",
    "ICG": "  output GCLK;\n  input ENA, SE, CLK;\n\n"
           "  ICGx1_ASAP7_75t_R latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n",
}


def write_models(masters, flow_home, path):
    kit = kit_models(flow_home)
    lines = ["// Written by scripts/scan_shift.py from the ASAP7 kit's cell models.", "`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        if master == "ICGx1_ASAP7_75t_R":
            continue
        match = CELL_NAME.match(master)
        if not match:
            raise NetlistError(f"no model for {master}")
        base = match.group(1)
        family = re.match(r"^(SDFH|ICG)x", base)
        if PHYSICAL.match(base):
            lines += [f"module {master};", "endmodule", ""]
        elif family:
            if base not in kit:
                raise NetlistError(f"no kit model for {base}")
            lines += [f"module {master} ({kit[base][0]});", SEQUENTIAL[family.group(1)] + "endmodule", ""]
        elif base in kit and "altos_" not in kit[base][1] and "delayed_" not in kit[base][1]:
            ports, function = kit[base]
            lines += [f"module {master} ({ports});{function}", "endmodule", ""]
        else:
            raise NetlistError(f"no model for {master}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def cell_library(flow_home, root):
    modules = {}
    for path in kit_files(flow_home):
        read_verilog(path, modules)
    own = {}
    for path in OWN_MODELS:
        read_verilog(os.path.join(root, path), own)
    modules.update(own)
    library = {}
    for name, module in modules.items():
        match = CELL_NAME.match(name)
        keys = [f"{match.group(1)}_ASAP7_75t_{flavour}" for flavour in FLAVOURS] if match else [name]
        for key in keys:
            library.setdefault(key, module)
    return library


# CONNECTIVITY
class Level:
    def __init__(self, module, library):
        self.module = module
        self.drivers = {}
        self.pins = []
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers[bit] = ("port", bit)
        for number, instance in enumerate(module.instances):
            master = library.get(instance.master)
            if master is None and PHYSICAL.match(instance.master) and not instance.connections:
                self.pins.append({})
                continue
            if master is None:
                raise NetlistError(f"no ports known for {instance.master} ({plain(instance.name)})")
            pins = {}
            for pin, tokens in instance.connections.items():
                pin_bits = master.bits(pin)
                nets = expression_bits(module, tokens) if tokens else []
                if nets and len(nets) != len(pin_bits):
                    raise NetlistError(f"{instance.name}: {pin} has {len(nets)} nets for {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, nets):
                    pins[pin_bit] = net
                    if master.directions.get(pin) == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = ("pin", number, pin_bit)
            self.pins.append(pins)
        for left, right in module.assigns:
            for net, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.drivers[net] = ("assign", source)

    def input_net(self, number, pin):
        return self.pins[number].get(pin)


# CHAIN TRACE
Chain = collections.namedtuple("Chain", "length inverted flops error")


def trace(level, tail, tile_chains):
    # Walks from a scan output back to the scan input that feeds it.
    net = tail
    length = 0
    inverted = False
    flops = []
    seen = set()
    instances = level.module.instances
    while True:
        driver = level.drivers.get(net)
        if driver is None:
            if net.startswith("1'b"):
                return Chain(length, inverted, flops, f"ends at constant {net}")
            return Chain(length, inverted, flops, f"net {net} has no driver")
        if driver[0] == "port":
            return Chain(length, inverted, flops, None if net == tail.replace("scan_out", "scan_in") else
                         f"ends at port {net}")
        if driver[0] == "assign":
            net = driver[1]
            continue
        number, pin = driver[1], driver[2]
        instance = instances[number]
        master = instance.master
        if SCAN_FLOP.match(master) and pin == "QN":
            if number in seen:
                return Chain(length, inverted, flops, f"loops at {plain(instance.name)}")
            seen.add(number)
            flops.append(number)
            length += 1
            inverted = not inverted
            net = level.input_net(number, "SI")
        elif BUFFER.match(master):
            net = level.input_net(number, "A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = level.input_net(number, "A")
        elif master == TILE and tile_chains is not None and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            inner = tile_chains.get(index)
            if inner is None or inner.error:
                return Chain(length, inverted, flops, f"reaches a broken chain at {plain(instance.name)}/{pin}")
            flops.append((number, index))
            length += inner.length
            inverted ^= inner.inverted
            net = level.input_net(number, f"scan_in[{index}]")
        else:
            return Chain(length, inverted, flops, f"ends at {plain(instance.name)}/{pin} ({master})")
        if net is None:
            return Chain(length, inverted, flops, f"{plain(instance.name)} has an open scan input")


def trace_level(level, count, tile_chains=None):
    chains = {}
    owner = {}
    problems = []
    for index in range(count):
        tail = f"scan_out[{index}]"
        if tail not in level.module.bits("scan_out"):
            chains[index] = Chain(0, False, [], "has no scan output port")
            continue
        chain = trace(level, tail, tile_chains)
        for flop in chain.flops:
            if flop in owner:
                chain = chain._replace(error=f"shares a flop with chain {owner[flop]}")
            owner.setdefault(flop, index)
        chains[index] = chain

    # Every scan flop, and every tile chain at the top, must sit on exactly one chain.
    instances = level.module.instances
    expected = set()
    for number, instance in enumerate(instances):
        if SCAN_FLOP.match(instance.master):
            expected.add(number)
        elif instance.master == TILE and tile_chains is not None:
            expected.update((number, index) for index in tile_chains)
    missing = expected - set(owner)
    stray = collections.Counter()
    for flop in sorted(missing, key=str):
        chain = attach(level, flop, owner)
        if chain is None:
            problems.append(f"{describe(instances, flop)} is on no chain")
        else:
            stray[chain] += 1
    for index, number in stray.items():
        if not chains[index].error:
            hang = "1 more scan flop hangs" if number == 1 else f"{number} more scan flops hang"
            chains[index] = chains[index]._replace(error=f"{hang} off it")
    return chains, problems


def plain(name):
    return name.strip().lstrip("\\")


def describe(instances, flop):
    if isinstance(flop, tuple):
        return f"tile chain {plain(instances[flop[0]].name)}/{flop[1]}"
    return f"scan flop {plain(instances[flop].name)}"


def attach(level, flop, owner):
    # A flop left off a chain is charged to the chain that its scan input hangs from.
    seen = set()
    while flop not in owner and flop not in seen:
        seen.add(flop)
        if isinstance(flop, tuple):
            net = level.input_net(flop[0], f"scan_in[{flop[1]}]")
        else:
            net = level.input_net(flop, "SI")
        while net is not None:
            driver = level.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                match = re.match(r"scan_in\[(\d+)\]$", net)
                return int(match.group(1)) if match else None
            if driver[0] == "assign":
                net = driver[1]
                continue
            number, pin = driver[1], driver[2]
            master = level.module.instances[number].master
            if BUFFER.match(master) or INVERTER.match(master):
                net = level.input_net(number, "A")
            elif SCAN_FLOP.match(master):
                flop = number
                break
            elif master == TILE and pin.startswith("scan_out["):
                flop = (number, int(pin[9:-1]))
                break
            else:
                return None
        else:
            return None
    return owner.get(flop)


# OUTPUT
def write_chains(path, chains, level_name, margin):
    # Flat vectors, listed from the last chain down, because Icarus takes no array parameter.
    order = range(len(chains) - 1, -1, -1)
    traced = {index: not chains[index].error for index in chains}
    lengths = ", ".join(f"32'd{chains[index].length if traced[index] else 0}" for index in order)
    inverted = "".join(str(int(chains[index].inverted)) for index in order)
    usable = "".join(str(int(traced[index])) for index in order)
    longest = max(chains[index].length for index in chains if traced[index]) if any(traced.values()) else 0
    with open(path, "w") as stream:
        stream.write(f"// Written by scripts/scan_shift.py from the {level_name} netlist.\n")
        stream.write(f"localparam int CHAINS = {len(chains)};\n")
        stream.write(f"localparam int CYCLES = {longest + margin};\n")
        stream.write(f"localparam bit [32*CHAINS-1:0] LENGTH = {{{lengths}}};\n")
        stream.write(f"localparam bit [CHAINS-1:0] INVERTED = {len(chains)}'b{inverted};\n")
        stream.write(f"localparam bit [CHAINS-1:0] TRACED = {len(chains)}'b{usable};\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write the testbench's view")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=128)
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "")
    status = 0
    try:
        library = cell_library(flow_home, root)
        modules = {}
        tile_chains = None
        masters = set()
        if arguments.level == "top":
            read_verilog(arguments.tile_netlist, modules)
            if TILE not in modules:
                raise NetlistError(f"{arguments.tile_netlist} holds no module {TILE}")
            library[TILE] = modules[TILE]
            tile_level = Level(modules[TILE], library)
            tile_chains, problems = trace_level(tile_level, CHAIN_COUNTS[TILE])
            for index, chain in tile_chains.items():
                if chain.error:
                    print(f"FAIL {TILE} chain {index}: {chain.length} flops traced, {chain.error}")
                    status = 1
            for problem in problems:
                print(f"FAIL {TILE}: {problem}")
                status = 1
            masters.update(instance.master for instance in modules[TILE].instances)
        name = TOP if arguments.level == "top" else TILE
        read_verilog(arguments.netlist, modules)
        if name not in modules:
            raise NetlistError(f"{arguments.netlist} holds no module {name}")
        level = Level(modules[name], library)
        chains, problems = trace_level(level, CHAIN_COUNTS[name], tile_chains)
        masters.update(instance.master for instance in modules[name].instances)
        masters -= {TILE, "fakeram7_256x256"}
        write_models(masters, flow_home, os.path.join(arguments.out, "cells.v"))
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan trace: {error}")
        return 1

    # REPORT
    instances = level.module.instances
    on_chains = 0
    for index in range(CHAIN_COUNTS[name]):
        chain = chains[index]
        if chain.error:
            print(f"FAIL chain {index}: {chain.length} flops traced, {chain.error}")
            status = 1
        else:
            tiles = [f"{plain(instances[flop[0]].name)}/{flop[1]}" for flop in chain.flops if isinstance(flop, tuple)]
            through = f", through {', '.join(tiles)}" if tiles else ""
            parity = "inverted" if chain.inverted else "true"
            print(f"traced chain {index}: {chain.length} flops, {parity}{through}")
            on_chains += chain.length
    for problem in problems:
        print(f"FAIL {problem}")
        status = 1
    flop_total = sum(1 for instance in instances if SCAN_FLOP.match(instance.master))
    if tile_chains is not None:
        tile_total = sum(1 for instance in modules[TILE].instances if SCAN_FLOP.match(instance.master))
        tile_count = sum(1 for instance in instances if instance.master == TILE)
        flop_total += tile_count * tile_total
    print(f"scan flops: {flop_total} in the netlist, {on_chains} on traced chains")
    if on_chains != flop_total and status == 0:
        print(f"FAIL scan flops: {flop_total - on_chains} not on a chain")
        status = 1
    write_chains(os.path.join(arguments.out, "scan_chains.svh"), chains, name, arguments.margin)
    return status


if __name__ == "__main__":
    sys.exit(main())
