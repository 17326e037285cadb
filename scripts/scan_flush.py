#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(FLOW_HOME, "platforms/asap7"))
LIBRARY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVORS = ("RVT", "LVT", "SLVT")

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = "ICGx1_ASAP7_75t_R"

# read_liberty leaves out the clock gate, whose latch is open while CLK is low
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor")


class Instance:
    __slots__ = ("master", "name", "connections", "pins")

    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections
        self.pins = None

    def pin_net(self, pin):
        return self.pins.get(pin)


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.sequential = False

    def port_bits(self, port):
        return bit_names(port, self.ranges.get(port))


class Chain:
    def __init__(self, module, index):
        self.module = module
        self.index = index
        self.start = None
        self.flops = []
        self.inversions = 0
        self.blocks = []
        self.error = None

    def length(self):
        return len(self.flops) + sum(inner.length() for _, inner in self.blocks)


def display(name):
    return name[1:] if name.startswith("\\") else name


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        value = int(token)
        return ["'1" if value >> bit & 1 else "'0" for bit in range(31, -1, -1)]
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if any(character in "xz?" for character in digits):
        width = int(size) if size else len(digits)
        return ["'x"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    width = int(size) if size else max(value.bit_length(), 1)
    return ["'1" if value >> bit & 1 else "'0" for bit in range(width - 1, -1, -1)]


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        inside = tokens[position + 1:close]
        if ":" in inside:
            colon = inside.index(":")
            return (int("".join(inside[:colon])), int("".join(inside[colon + 1:]))), close + 1
        return (int("".join(inside)), int("".join(inside))), close + 1
    return None, position


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        if tokens[position + 1] == "{" and re.fullmatch(r"\d+", tokens[position]):
            count = int(tokens[position])
            inner, position = parse_expression(tokens, position + 1, module)
            return inner * count, position + 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token[0].isdigit() or token[0] == "'":
        return constant_bits(token), position + 1
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        bounds, position = parse_range(tokens, position)
        return bit_names(token, bounds), position
    return module.port_bits(token) if token in module.ranges else [token], position


def parse_declaration(tokens, module):
    direction = tokens[0] if tokens[0] in DIRECTIONS else None
    position = 1
    while position < len(tokens) and tokens[position] in NET_KINDS + ("signed", "unsigned"):
        position += 1
    bounds, position = parse_range(tokens, position)
    for token in tokens[position:]:
        if token in (",", "=") or not re.match(r"[\\A-Za-z_]", token):
            continue
        if direction and token not in module.directions:
            module.directions[token] = direction
            if token not in module.ports:
                module.ports.append(token)
        if bounds is not None or token not in module.ranges:
            module.ranges[token] = bounds


def parse_header(tokens, module):
    position = 0
    if tokens and tokens[0] == "#":
        depth = 0
        for position, token in enumerate(tokens):
            depth += token == "("
            depth -= token == ")"
            if token == ")" and depth == 0:
                break
        position += 1
    if position >= len(tokens) or tokens[position] != "(":
        return
    inside = tokens[position + 1:len(tokens) - 1 - tokens[::-1].index(")")]
    direction = None
    bounds = None
    position = 0
    while position < len(inside):
        token = inside[position]
        if token in DIRECTIONS:
            direction = token
            bounds = None
        elif token == "[":
            bounds, position = parse_range(inside, position)
            continue
        elif token != "," and token not in NET_KINDS and re.match(r"[\\A-Za-z_]", token):
            module.ports.append(token)
            if direction:
                module.directions[token] = direction
                module.ranges[token] = bounds
        position += 1


def parse_instance(tokens, module):
    master = tokens[0]
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            position += 1
            if depth == 0:
                break
    name = tokens[position]
    position += 1
    if tokens[position] != "(":
        raise ValueError(f"{module.name}: cannot read the statement at {master} {name}")
    position += 1
    connections = []
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise ValueError(f"{module.name}: instance {display(name)} connects by position")
        pin = tokens[position + 1]
        position += 3
        bits = []
        if tokens[position] != ")":
            bits, position = parse_expression(tokens, position, module)
        connections.append((pin, bits))
        position += 1
    module.instances.append(Instance(master, name, connections))


def read_verilog(path, with_bodies):
    with open(path) as stream:
        text = COMMENT.sub("", stream.read())
    modules = []
    for match in MODULE.finditer(text):
        module = Module(match.group(1), path)
        body = match.group(2)
        header_end = body.index(";")
        parse_header(TOKEN.findall(body[:header_end]), module)
        module.sequential = bool(re.search(r"\breg\b", body))
        for statement in body[header_end + 1:].split(";"):
            first = re.match(r"\s*(\S+)", statement)
            if not first:
                continue
            keyword = first.group(1)
            if keyword in DIRECTIONS or (with_bodies and keyword in NET_KINDS):
                parse_declaration(TOKEN.findall(statement), module)
            elif not with_bodies:
                continue
            elif keyword == "assign":
                tokens = TOKEN.findall(statement)
                equal = tokens.index("=")
                left, _ = parse_expression(tokens[1:equal], 0, module)
                right, _ = parse_expression(tokens[equal + 1:], 0, module)
                module.assigns.extend(zip(left, right[-len(left):]))
            elif re.match(r"[\\A-Za-z_]", keyword) and keyword not in ("endmodule", "timeunit", "timeprecision"):
                parse_instance(TOKEN.findall(statement), module)
        modules.append(module)
    return modules


class Design:
    def __init__(self, netlists, models):
        self.netlists = {}
        self.models = {}
        self.macros = set()
        self.netlist_files = list(netlists)
        self.model_files = [path for path, is_macro in models if is_macro]
        for path in netlists:
            for module in read_verilog(path, True):
                if module.name in self.netlists:
                    raise ValueError(f"module {module.name} is defined twice ({module.source}, {path})")
                self.netlists[module.name] = module
        for path, is_macro in models:
            for module in read_verilog(path, False):
                self.models.setdefault(module.name, module)
                if is_macro:
                    self.macros.add(module.name)
        self.driver_maps = {}

    def master(self, name):
        return self.netlists.get(name) or self.models.get(name)

    def bind(self, module):
        missing = set()
        for instance in module.instances:
            if instance.pins is not None:
                continue
            instance.pins = {}
            master = self.master(instance.master)
            if master is None:
                if instance.connections:
                    missing.add(instance.master)
                continue
            for pin, bits in instance.connections:
                pin_bits = master.port_bits(pin)
                for pin_bit, net in zip(reversed(pin_bits), reversed(bits)):
                    instance.pins[pin_bit] = net
        return missing

    def drivers(self, name):
        if name in self.driver_maps:
            return self.driver_maps[name]
        module = self.netlists[name]
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.port_bits(port):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance in module.instances:
            master = self.master(instance.master)
            if master is None:
                continue
            for pin_bit, net in instance.pins.items():
                port = pin_bit.split("[")[0]
                if master.directions.get(port) == "output":
                    drivers[net] = ("cell", instance, pin_bit)
        self.driver_maps[name] = drivers
        return drivers


def trace(design, module_name, index, cache):
    key = (module_name, index)
    if key in cache:
        return cache[key]
    chain = Chain(module_name, index)
    cache[key] = chain
    drivers = design.drivers(module_name)
    net = f"scan_out[{index}]"
    seen = set()
    while chain.error is None:
        if net in seen:
            chain.error = f"the path loops at net {display(net)}"
            break
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            chain.error = f"net {display(net)} has no driver"
            break
        if driver[0] == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                chain.start = int(match.group(1))
                if chain.start != index:
                    chain.error = f"scan_out[{index}] traces back to scan_in[{chain.start}]"
            else:
                chain.error = f"the path reaches input port {net}"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        master = instance.master
        if master in design.netlists:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                chain.error = f"the path leaves block {display(instance.name)} at pin {pin}"
                break
            inner = trace(design, master, int(match.group(1)), cache)
            chain.blocks.append((instance.name, inner))
            chain.inversions += inner.inversions
            if inner.error:
                chain.error = f"{display(instance.name)} chain {inner.index}: {inner.error}"
                break
            net = instance.pin_net(f"scan_in[{inner.start}]")
        elif SCAN_FLOP.match(master) and pin == "QN":
            chain.flops.append(instance.name)
            chain.inversions += 1
            net = instance.pin_net("SI")
        elif BUFFER.match(master):
            net = instance.pin_net("A")
        elif INVERTER.match(master):
            chain.inversions += 1
            net = instance.pin_net("A")
        else:
            chain.error = f"net {display(net)} is driven by {display(instance.name)} ({master} {pin})"
            break
        if net is None:
            chain.error = f"{display(instance.name)} has its scan input open"
    return chain


def read_report(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            match = re.search(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ValueError(f"{path} lists no chain")
    return lengths


def expected_length(chain, reports, problems):
    own = len(chain.flops)
    listed = reports.get(chain.module, {}).get(chain.index)
    if listed is not None and listed != own:
        problem = f"{chain.module} chain {chain.index} has {own} flops, the flow's report gives {listed}"
        if problem not in problems:
            problems.append(problem)
    total = own if listed is None else listed
    return total + sum(expected_length(inner, reports, problems) for _, inner in chain.blocks)


def build_cells(work):
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lib/NLDM", f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {flavor} Liberty in {PLATFORM_DIR}")
            libraries.append(found[0])
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], os.path.join(work, "cells.log"))
    return cells


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        with open(log) as stream:
            tail = stream.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise RuntimeError(f"{command[0]} failed, see {log}")


def write_bench(path, top, clocks, held, cycles):
    width = len(top.port_bits("scan_in"))
    lines = ["module scan_flush_bench;", f"  logic [{width - 1}:0] stimulus [{cycles}];", f"  logic [{width - 1}:0] scan_in = '0;"]
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    for port in top.ports:
        if top.directions[port] == "output":
            bounds = top.ranges.get(port)
            declared = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
            lines.append(f"  wire {declared}{port};")
    lines.append("")
    connections = [f"    .{display(port)}({held.get(port, port)})" for port in top.ports]
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # The clocks rise one after another, 1 ns apart, within a 10 ns shift cycle.
    events = [(3, '$display("scan_out %h", scan_out);')]
    events += [(4 + number, f"{clock} = 1'b1;") for number, clock in enumerate(clocks)]
    events += [(7 + number, f"{clock} = 1'b0;") for number, clock in enumerate(clocks)]
    events.append((10, None))
    lines.append("  initial begin")
    lines.append('    $readmemh("stimulus.hex", stimulus);')
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = stimulus[cycle];")
    now = 0
    for moment, statement in events:
        lines.append(f"      #{moment - now};" if statement is None else f"      #{moment - now} {statement}")
        now = moment
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def chain_pattern(index, cycles):
    alternating = [bit % 2 for bit in range(32)]
    marker = [1, 1, 1, 1, 0, 0, 0, 0] + [index >> bit & 1 for bit in range(7, -1, -1)]
    generator = random.Random(1000 + index)
    rest = [generator.getrandbits(1) for _ in range(cycles)]
    return (alternating + marker + rest)[:cycles]


def to_integer(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2) if bits else 0


def follower(observed, patterns, cycles):
    observed_value = to_integer(observed)
    for source, pattern in enumerate(patterns):
        pattern_value = to_integer(pattern)
        for delay in range(0, cycles - 64):
            mask = (1 << (cycles - delay)) - 1
            window = (observed_value >> delay) & mask
            shifted = pattern_value & mask
            if window == shifted:
                return source, delay, False
            if window == shifted ^ mask:
                return source, delay, True
    return None


def load(arguments, work):
    for path in arguments.netlists + arguments.models:
        if not os.path.isfile(path):
            raise ValueError(f"cannot read {path}")
    cells = build_cells(work)
    clock_gate = os.path.join(work, "clock_gate.v")
    with open(clock_gate, "w") as stream:
        stream.write(CLOCK_GATE_MODEL)
    models = [(cells, False), (clock_gate, False)] + [(path, True) for path in arguments.models]
    design = Design(arguments.netlists, models)
    if arguments.top not in design.netlists:
        raise ValueError(f"no netlist defines module {arguments.top}")
    stubs = set()
    for module in design.netlists.values():
        missing = design.bind(module)
        if missing:
            raise ValueError(f"module {module.name} instantiates {', '.join(sorted(missing))}, which no netlist or model defines")
        stubs.update(instance.master for instance in module.instances
                     if not instance.connections and design.master(instance.master) is None)

    # physical cells have neither pins nor a function
    physical = os.path.join(work, "physical_cells.v")
    with open(physical, "w") as stream:
        for name in sorted(stubs):
            stream.write(f"module {name};\nendmodule\n")
    top = design.netlists[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in top.directions:
            raise ValueError(f"{arguments.top} has no port {port}")
    return design, [cells, clock_gate, physical]


def chain_index(bit):
    return int(re.search(r"\[(\d+)\]", bit).group(1))


def check_structure(design, top, reports, unscanned_pattern):
    cache = {}
    chains = [trace(design, top.name, chain_index(bit), cache) for bit in reversed(top.port_bits("scan_out"))]
    for module in design.netlists.values():
        if module is not top and "scan_out" in module.directions:
            for bit in module.port_bits("scan_out"):
                trace(design, module.name, chain_index(bit), cache)
    problems = []
    expected = [expected_length(chain, reports, problems) for chain in chains]
    for chain in cache.values():
        if chain.error:
            problems.append(f"{chain.module} chain {chain.index}: {chain.error}")

    # every scan flop on exactly one chain
    unscanned = []
    for module in design.netlists.values():
        on_chains = {}
        for chain in cache.values():
            if chain.module == module.name:
                for flop in chain.flops:
                    on_chains.setdefault(flop, []).append(chain.index)
        for instance in module.instances:
            master = instance.master
            model = design.models.get(master)
            if SCAN_FLOP.match(master):
                indices = on_chains.get(instance.name, [])
                if len(indices) != 1:
                    where = "chains " + ", ".join(map(str, indices)) if indices else "no chain"
                    problems.append(f"{module.name}: scan flop {display(instance.name)} is on {where}")
            elif model and model.sequential and master != CLOCK_GATE and master not in design.macros:
                unscanned.append(f"{module.name}/{display(instance.name)}")
                if not re.search(unscanned_pattern, display(instance.name)):
                    problems.append(f"{module.name}: flop {display(instance.name)} ({master}) is not a scan flop")

    # every chain of every block reaches the top
    reached = {(name, inner.index) for chain in cache.values() for name, inner in chain.blocks}
    for instance in top.instances:
        block = design.netlists.get(instance.master)
        if block and "scan_out" in block.directions:
            for bit in block.port_bits("scan_out"):
                if (instance.name, chain_index(bit)) not in reached:
                    problems.append(f"{display(instance.name)} chain {chain_index(bit)} reaches no scan_out of {top.name}")
    return chains, expected, problems, unscanned


def simulate(design, top, sources, work, chains, cycles, threads):
    clocks = [port for port in top.ports if top.directions[port] == "input" and port.startswith("clk")]
    held = {}
    for port in top.ports:
        if top.directions[port] != "input" or port in clocks or port == "scan_in":
            continue
        value = 1 if port in ("scan_en", "test_mode") or port.endswith("_n") else 0
        held[port] = f"{{{len(top.port_bits(port))}{{1'b{value}}}}}"
    bench = os.path.join(work, "bench.sv")
    write_bench(bench, top, clocks, held, cycles)
    patterns = [chain_pattern(chain.index, cycles) for chain in chains]
    with open(os.path.join(work, "stimulus.hex"), "w") as stream:
        for cycle in range(cycles):
            word = sum(pattern[cycle] << chain.index for chain, pattern in zip(chains, patterns))
            stream.write(f"{word:x}\n")

    # The shift itself takes under a second, so the C++ is compiled without
    # optimization, which halves the build.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_flush_bench", "-j", str(threads), "--build-jobs", str(threads),
               "--x-initial", "unique", "-Mdir", os.path.join(work, "obj"), "-o", "scan_flush_bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    files = sources + [os.path.abspath(path) for path in design.model_files + design.netlist_files] + [bench]
    started = time.time()
    run(command + files, os.path.join(work, "build.log"))
    built = time.time()
    log = os.path.join(work, "simulation.log")
    run([os.path.join(work, "obj", "scan_flush_bench"), "+verilator+seed+7", "+verilator+rand+reset+2"], log, cwd=work)
    with open(log) as stream:
        samples = [line.split()[1] for line in stream if line.startswith("scan_out ")]
    if len(samples) != cycles:
        raise RuntimeError(f"the simulation printed {len(samples)} of {cycles} cycles, see {log}")
    words = [int(sample, 16) for sample in samples]
    observed = [[word >> chain.index & 1 for word in words] for chain in chains]
    return patterns, observed, built - started, time.time() - built


def compare(top, chains, expected, patterns, observed, cycles):
    failures = 0
    for position, chain in enumerate(chains):
        length = expected[position]
        inverted = (length + chain.inversions - chain.length()) % 2 == 1
        mismatch = None
        for cycle in range(length, cycles):
            wanted = patterns[position][cycle - length] ^ inverted
            if observed[position][cycle] != wanted:
                mismatch = (cycle, observed[position][cycle], wanted)
                break
        blocks = "".join(f", {display(name)} chain {inner.index} with {inner.length()}" for name, inner in chain.blocks)
        path = f"{len(chain.flops)} own flops{blocks}"
        sense = "inverted" if inverted else "not inverted"
        if mismatch is None and chain.error is None:
            print(f"PASS {top.name} chain {chain.index}: {length} flops ({path}), {sense}; the pattern at "
                  f"scan_in[{chain.index}] reaches scan_out[{chain.index}] after {length} cycles, checked over {cycles - length}")
            continue
        failures += 1
        if mismatch is None:
            print(f"FAIL {top.name} chain {chain.index}: the shift matches {length} cycles, {sense}, but the trace fails")
            continue
        cycle, seen, wanted = mismatch
        found = follower(observed[position], patterns, cycles)
        if found is None:
            actual = "it follows no scan input"
        else:
            source, delay, source_inverted = found
            actual = (f"it follows scan_in[{chains[source].index}] after {delay} cycles, "
                      f"{'inverted' if source_inverted else 'not inverted'}")
        print(f"FAIL {top.name} chain {chain.index}: expected {length} flops ({path}), {sense}. "
              f"First mismatch at cycle {cycle}: scan_out[{chain.index}] is {seen}, expected {wanted} "
              f"(scan_in[{chain.index}] of cycle {cycle - length}); {actual}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then the netlists of the blocks that it instantiates")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--work", required=True, help="folder for the models, the bench and the simulation")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="the flow's chain report of a module, whose lengths the netlist must have")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob(os.path.join(REPOSITORY, "rtl/macro/*.sv"))),
                        help="simulation models of the macros")
    parser.add_argument("--unscanned", default=r"reset_sync(_core|_fab)?\.u_stage[12]$",
                        help="flops allowed outside the chains (a regular expression on the instance name)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--margin", type=int, default=512, help="cycles shifted beyond the longest chain")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    started = time.time()
    design, sources = load(arguments, work)
    top = design.netlists[arguments.top]
    reports = {}
    for entry in arguments.report:
        module_name, path = entry.split("=", 1)
        reports[module_name] = read_report(path)

    # chains by tracing
    chains, expected, problems, unscanned = check_structure(design, top, reports, arguments.unscanned)
    for problem in problems:
        print(f"FAIL {problem}")
    traced = time.time() - started

    # shift
    cycles = max(expected) + arguments.margin
    patterns, observed, build_time, run_time = simulate(design, top, sources, work, chains, cycles, arguments.threads)
    failures = compare(top, chains, expected, patterns, observed, cycles)

    print(f"{top.name}: {len(chains)} chains, {sum(expected)} flops on them, {len(unscanned)} flops outside them"
          + (f" ({', '.join(unscanned)})" if unscanned else ""))
    print(f"{top.name}: {cycles} shift cycles; reading and tracing {traced:.0f} s, "
          f"Verilator build {build_time:.0f} s, simulation {run_time:.1f} s")
    if failures or problems:
        print(f"SCAN FLUSH FAIL {top.name}: {failures} of {len(chains)} chains fail the shift, {len(problems)} other faults")
        return 1
    print(f"SCAN FLUSH PASS {top.name}: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(2)
