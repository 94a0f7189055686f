#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py  Trace and shift-simulate every scan chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)sync_meta(\[\d+\])?(\$|$)")
SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 100
MIN_COMPARED = 64


class ParseError(Exception):
    pass


# ============================================================================
# Structural Verilog
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ParseError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = found.lastgroup
        value = found.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = found.end()
    return tokens


def constant_bits(value):
    width, digits = value.split("'")
    base = {"b": 2, "h": 16, "o": 8, "d": 10}[digits[0].lower()]
    digits = digits[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["const_x"] * int(width or 1)
    number = int(digits, base)
    width = int(width) if width else 32
    return [f"const_{(number >> bit) & 1}" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, bits from the msb)
        self.buses = {}        # name -> (msb, lsb)
        self.instances = {}    # name -> (master, {pin bit: net bit})
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const_"):
                first, second = second, first
            self.alias[second] = first


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            expected = value or kind
            raise ParseError(f"{self.path}:{token[2]}: expected {expected}, found '{token[1]}'")
        self.index += 1
        return token

    def bits(self, module):
        """A net expression as bit names, most significant first."""
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            result = self.bits(module)
            while self.peek()[1] == ",":
                self.take(",")
                result += self.bits(module)
            self.take("}")
            return result
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.buses:
            high, low = module.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def declaration(self, module):
        direction = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="number")[1])
            self.take(":")
            low = int(self.take(kind="number")[1])
            self.take("]")
            span = (high, low)
        while True:
            name = self.take(kind="name")[1]
            if span:
                module.buses[name] = span
            if direction != "wire":
                module.ports[name] = (direction, None)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, master):
        name = self.take(kind="name")[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            nets = self.bits(module) if self.peek()[1] != ")" else []
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise ParseError(f"{self.path}: instance {name} appears twice")
        module.instances[name] = (master, pins)

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.bits(module)
                self.take("=")
                right = self.bits(module)
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.join(source, target)
            elif kind == "name" and self.peek(1)[0] == "name":
                self.take()
                self.instance(module, value)
            else:
                raise ParseError(f"{self.path}:{line}: cannot read statement at '{value}'")
        for name, (direction, _) in module.ports.items():
            if name in module.buses:
                high, low = module.buses[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            module.ports[name] = (direction, bits)
        return module


def read_netlist(path):
    text = open(gate_sim.require(path)).read()
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    return modules


def model_directions(paths):
    """Pin directions of the cell and macro models."""
    directions = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, pin in re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body):
                pins[pin] = direction
            directions[name] = pins
    return directions


# ============================================================================
# Chain tracing
# ============================================================================

class Design:
    def __init__(self, module, directions, children):
        self.module = module
        self.directions = directions
        self.children = children          # module name -> Chains of that module
        self.loads = {}
        self.drivers = {}
        self.port_of = {}
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                self.port_of.setdefault(module.find(bit), []).append((direction, bit))
        for name, (master, pins) in module.instances.items():
            for pin, net in pins.items():
                net = module.find(net)
                if self.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        if master in self.children:
            return self.children[master].module.ports[re.sub(r"\[\d+\]$", "", pin)][0]
        pins = self.directions.get(master)
        if pins is None:
            raise ParseError(f"no model for cell {master}")
        base = re.sub(r"\[\d+\]$", "", pin)
        if base not in pins:
            raise ParseError(f"cell {master} has no pin {base}")
        return pins[base]

    def net(self, instance, pin):
        net = self.module.instances[instance][1].get(pin)
        return self.module.find(net) if net else None

    def output_of(self, instance):
        master, pins = self.module.instances[instance]
        outputs = [pin for pin in pins if self.direction(master, pin) == "output"]
        return self.net(instance, outputs[0]) if len(outputs) == 1 else None

    def clock_root(self, net):
        for _ in range(128):
            for direction, port in self.port_of.get(net, []):
                if direction == "input":
                    return port
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            master = self.module.instances[instance][0]
            if CLOCK_GATE.match(master):
                net = self.net(instance, "CLK")
            elif PASS_CELL.match(master) or INVERT_CELL.match(master):
                net = self.net(instance, "A")
            else:
                return None
            if net is None:
                return None
        return None

    def next_stages(self, net):
        """Scan inputs, partition chain inputs and scan outputs that a net
        reaches through buffers and inverters, with the inverters counted,
        and every other load it reaches, as kind "other"."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, port in self.port_of.get(net, []):
                if direction == "output" and port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                master = self.module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif master in self.children and pin.startswith("scan_in["):
                    found.append(("segment", (instance, pin), inversions))
                elif PASS_CELL.match(master) or INVERT_CELL.match(master):
                    output = self.output_of(instance)
                    if output:
                        pending.append((output, inversions + (1 if INVERT_CELL.match(master) else 0)))
                else:
                    found.append(("other", f"{instance}/{pin}", inversions))
        return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []            # own flops and partition flops, scan_in first
        self.clocks = set()
        self.inversions = 0
        self.segments = []
        self.end = None
        self.errors = []

    @property
    def length(self):
        return len(self.flops)


class Chains:
    def __init__(self, design):
        self.design = design
        self.module = design.module
        self.chains = {}
        self.stitched = {}

    def trace(self, index):
        design = self.design
        chain = Chain(index)
        start = f"scan_in[{index}]"
        net = self.module.find(start)
        # A scan input reaches scan inputs only: the functional modes take its
        # setup paths as false on that ground (func.sdc, scan ports)
        others = [target for kind, target, _ in design.next_stages(net) if kind == "other"]
        if others:
            chain.errors.append(f"{start} also drives {others[0]}, not only scan inputs")
        while True:
            stages = [stage for stage in design.next_stages(net) if stage[0] != "other"]
            if not stages:
                chain.errors.append(f"broken after {chain.flops[-1] if chain.flops else start}: reaches no scan input or scan_out")
                break
            if len(stages) > 1:
                chain.errors.append(f"forks after {chain.flops[-1] if chain.flops else start} into {len(stages)} stages")
                break
            kind, target, inversions = stages[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = target
                break
            if kind == "flop":
                if target in self.stitched:
                    chain.errors.append(f"{target} is also on chain {self.stitched[target]}")
                    break
                self.stitched[target] = index
                chain.flops.append(target)
                chain.inversions += 1
                root = design.clock_root(design.net(target, "CLK"))
                chain.clocks.add(root or f"no port ({target})")
                net = design.net(target, "QN")
            else:
                instance, pin = target
                master = self.module.instances[instance][0]
                inner = design.children[master]
                segment = inner.chains[int(pin[len("scan_in["):-1])]
                chain.segments.append(f"{instance}/{segment.index}")
                chain.flops += [f"{instance}/{flop}" for flop in segment.flops]
                chain.inversions += segment.inversions
                chain.errors += [f"{instance}: {error}" for error in segment.errors]
                for clock in segment.clocks:
                    outer = design.net(instance, clock)
                    root = design.clock_root(outer) if outer else None
                    chain.clocks.add(root or f"no port ({instance}/{clock})")
                net = design.net(instance, f"scan_out[{segment.index}]")
                if segment.end != f"scan_out[{segment.index}]":
                    break
            if net is None:
                chain.errors.append(f"{chain.flops[-1]} drives no net")
                break
        chain.inversions %= 2
        self.chains[index] = chain
        return chain

    def trace_all(self):
        width = len(self.module.ports.get("scan_in", ("input", []))[1])
        if width == 0 or len(self.module.ports.get("scan_out", ("output", []))[1]) != width:
            raise ParseError(f"{self.module.name} has no matching scan_in and scan_out buses")
        for index in range(width):
            self.trace(index)
        return self


def judge(chains, plan, limit):
    """Structural rules, added to each chain's errors."""
    own_clocks = []
    for clock, count in plan:
        own_clocks += [clock] * count
    for index, chain in chains.chains.items():
        if chain.end is not None and chain.end != f"scan_out[{index}]":
            chain.errors.append(f"ends on {chain.end}")
        if chain.length == 0:
            chain.errors.append("holds no flop")
        if chain.length > limit:
            chain.errors.append(f"{chain.length} flops, more than {limit}")
        if len(chain.clocks) > 1:
            chain.errors.append(f"mixes clocks {', '.join(sorted(chain.clocks))}")
        if len(chain.segments) > 1 or (chain.segments and any("/" not in flop for flop in chain.flops)):
            chain.errors.append("joins a partition chain to other flops")
        if index < len(own_clocks) and chain.segments:
            chain.errors.append(f"is a level chain of {own_clocks[index]} but runs through {chain.segments[0]}")
        if index < len(own_clocks) and len(chain.clocks) == 1 and chain.clocks != {own_clocks[index]}:
            chain.errors.append(f"on {next(iter(chain.clocks))}, the plan gives {own_clocks[index]}")
        if index >= len(own_clocks) and not chain.segments:
            chain.errors.append("is beyond the level's planned chains and runs through no partition")
        if chain.flops and SYNCHRONIZER_FIRST_STAGE.search(chain.flops[-1].split("/")[-1]):
            chain.errors.append(f"ends on a synchronizer's first stage {chain.flops[-1]}")
    flops = [name for name, (master, _) in chains.module.instances.items() if SCAN_FLOP.match(master)]
    loose = [name for name in flops if name not in chains.stitched]
    return loose


# ============================================================================
# Shift simulation
# ============================================================================

def pattern(index, cycles):
    generator = random.Random(index + 1)
    return [generator.getrandbits(1) for _ in range(cycles)]


def write_bench(folder, module, clocks, width, cycles):
    connections = []
    for name, (direction, bits) in sorted(module.ports.items()):
        if direction != "input" or name == "scan_in":
            continue
        if name in clocks:
            value = "clock"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        else:
            value = f"{len(bits)}'d0"
        connections.append(f"    .{name}({value})")
    connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    bench = os.path.join(folder, "scan_shift_tb.v")
    with open(bench, "w") as stream:
        stream.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer log;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Sampled before each rising edge
  initial begin
    $readmemb("{folder}/scan_in.mem", stimulus);
    log = $fopen("{folder}/scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS // 2 - 1} $fwrite(log, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #{SHIFT_PERIOD_NS // 2} clock = 1'b0;
    end
    $fclose(log);
    $finish;
  end
endmodule
""")
    return bench


def simulate(folder, sources, module, clocks, width, cycles):
    patterns = [pattern(index, cycles) for index in range(width)]
    with open(os.path.join(folder, "scan_in.mem"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")
    bench = write_bench(folder, module, clocks, width, cycles)
    binary = os.path.join(folder, "scan_shift.vvp")
    gate_sim.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench] + sources,
                 os.path.join(folder, "compile.log"), 1800)
    gate_sim.run(["vvp", "-n", binary], os.path.join(folder, "simulate.log"), 7200)
    lines = open(os.path.join(folder, "scan_out.txt")).read().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise gate_sim.SimulationError(f"scan_out.txt holds {len(lines)} samples, {cycles} expected")
    return patterns, lines


def measure(stimulus, samples):
    """Shift count and polarity at which scan_out repeats scan_in."""
    cycles = len(stimulus)
    for delay in range(cycles - MIN_COMPARED + 1):
        for inverted in (0, 1):
            if all(samples[cycle] == str(stimulus[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
                return delay, inverted
    return None, None


# ============================================================================
# Main
# ============================================================================

def read_settings(path):
    settings = {}
    for line in open(gate_sim.require(path)):
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    for key in ("SCAN_CHAIN_CLOCKS", "SCAN_CHAIN_LIMIT"):
        if key not in settings:
            raise gate_sim.SimulationError(f"{path} sets no {key}")
    words = settings["SCAN_CHAIN_CLOCKS"].split()
    plan = [(clock, int(count)) for clock, count in zip(words[0::2], words[1::2])]
    return plan, int(settings["SCAN_CHAIN_LIMIT"])


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of a level's netlist from scan_in to scan_out, then shift "
                    "a random pattern through all chains in Icarus with test_mode and scan_en high and "
                    "check that each chain returns it after exactly its traced length, with the "
                    "inversion of its stages. Checks the chain limit, one clock a chain and no chain "
                    "ending on a synchronizer's first stage. Exits 1 on any failure.")
    parser.add_argument("--level", required=True, help="top module of the netlist (rx_phy, rx_group)")
    parser.add_argument("--config", required=True, help="the level's flow config.mk (SCAN_CHAIN_CLOCKS, SCAN_CHAIN_LIMIT)")
    parser.add_argument("--partition", action="append", default=[], metavar="DB_OR_V",
                        help="netlist or database of a hardened partition that the level instantiates")
    parser.add_argument("--build", default="build/simchk/scan", help="work folder")
    parser.add_argument("netlist", help="the level's database (.odb) or Verilog netlist")
    arguments = parser.parse_args()

    folder = os.path.abspath(os.path.join(arguments.build, arguments.level))
    os.makedirs(folder, exist_ok=True)
    try:
        plan, limit = read_settings(arguments.config)
        models = gate_sim.write_cell_models(os.path.join(folder, "cells"))
        directions = model_directions(models)

        # Partitions first, so that the level can step over their chains
        sources = []
        children = {}
        for index, path in enumerate(arguments.partition):
            netlist = gate_sim.netlist_path(path, folder, f"partition{index}")
            sources.append(netlist)
            for name, module in read_netlist(netlist).items():
                chains = Chains(Design(module, directions, children)).trace_all()
                loose = [flop for flop, (master, _) in module.instances.items()
                         if SCAN_FLOP.match(master) and flop not in chains.stitched]
                if loose:
                    raise gate_sim.SimulationError(f"{len(loose)} scan flops of {name} are in no chain, e.g. {loose[0]}")
                children[name] = chains
        netlist = gate_sim.netlist_path(arguments.netlist, folder, arguments.level)
        sources.append(netlist)
        modules = read_netlist(netlist)
        if arguments.level not in modules:
            raise gate_sim.SimulationError(f"{netlist} holds no module {arguments.level}")
        module = modules[arguments.level]
        missing = {master for master, _ in module.instances.values()} - set(directions) - set(children)
        if missing:
            raise gate_sim.SimulationError(f"no model for {', '.join(sorted(missing))}")
        chains = Chains(Design(module, directions, children)).trace_all()
        loose = judge(chains, plan, limit)
    except (gate_sim.SimulationError, ParseError) as error:
        gate_sim.fail_and_exit(error)

    width = len(chains.chains)
    longest = max(chain.length for chain in chains.chains.values())
    cycles = max(limit, longest) + MARGIN_CYCLES
    print(f"level {arguments.level}, netlist {netlist}")
    print(f"{width} chains, {len(chains.stitched)} level flops stitched, limit {limit}, shift of {cycles} cycles")

    clocks = {clock for clock, _ in plan}
    try:
        patterns, samples = simulate(folder, models + sources, module, clocks, width, cycles)
    except gate_sim.SimulationError as error:
        gate_sim.fail_and_exit(error)

    # Report
    failed = 0
    print(f"{'chain':>5}  {'clock':<20} {'traced':>6} {'shifted':>7} {'invert':>6}  result")
    for index, chain in sorted(chains.chains.items()):
        errors = list(chain.errors)
        column = [line[width - 1 - index] for line in samples]
        delay, inverted = measure(patterns[index], column)
        if delay is None:
            errors.append("pattern never seen at scan_out")
        else:
            if delay != chain.length:
                errors.append(f"pattern out after {delay} shifts, traced {chain.length}")
            if inverted != chain.inversions:
                errors.append("pattern out with the wrong polarity")
        clock = ",".join(sorted(chain.clocks)) or "-"
        shifted = "-" if delay is None else str(delay)
        result = "pass" if not errors else "FAIL " + "; ".join(errors)
        failed += bool(errors)
        print(f"{index:>5}  {clock:<20} {chain.length:>6} {shifted:>7} {chain.inversions:>6}  {result}")
    if loose:
        print(f"FAIL {len(loose)} scan flops are in no chain, e.g. {loose[0]}")
    passed = not failed and not loose
    print(f"{'PASS' if passed else 'FAIL'} scan shift: {width - failed} of {width} chains pass")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
