#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Scan shift simulation through every chain of a level
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = {"srs_engine": ("srs_lane", "srs_tracker")}
STAGES = ("final", "route", "place", "global_place")
CELL_MODELS = "platforms/asap7/verilog/stdcell"
CHAIN_LIMIT = 1050
SHIFT_PERIOD_NS = 10
ALTERNATING_BITS = 24
WALK_SPACING = 25

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def verdict(level, passed, detail):
    print(f"CHECK {'PASS' if passed else 'FAIL'} scan_shift {level} ({detail})")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Reads the structural Verilog that write_verilog emits: port and wire
# declarations, assigns between nets, and cell or module instances.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"expected {expected} at token {self.position}, found {token}")
        self.position += 1
        return token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(tokens, module):
    token = tokens.take()
    if token == "{":
        bits = []
        while True:
            bits += read_expression(tokens, module)
            if tokens.take() == "}":
                return bits
    if "'" in token:
        return [token]
    name = name_of(token)
    if tokens.peek() == "[":
        tokens.take("[")
        high = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            low = int(tokens.take())
            tokens.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        tokens.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.DOTALL)
        tokens = Tokens(text)
        while tokens.peek() is not None:
            tokens.take("module")
            module = Module(name_of(tokens.take()))
            while tokens.take() != ";":
                pass
            while tokens.peek() != "endmodule":
                keyword = tokens.take()
                if keyword in ("input", "output", "inout", "wire"):
                    width = None
                    if tokens.peek() == "[":
                        tokens.take("[")
                        high = int(tokens.take())
                        tokens.take(":")
                        low = int(tokens.take())
                        tokens.take("]")
                        width = (high, low)
                    while True:
                        name = name_of(tokens.take())
                        if width:
                            module.widths[name] = width
                        if keyword != "wire":
                            module.ports[name] = keyword
                        if tokens.take() == ";":
                            break
                elif keyword == "assign":
                    left = read_expression(tokens, module)
                    tokens.take("=")
                    right = read_expression(tokens, module)
                    tokens.take(";")
                    for target, value in zip(left, right):
                        module.aliases[target] = value
                else:
                    instance = name_of(tokens.take())
                    tokens.take("(")
                    pins = {}
                    while tokens.peek() != ")":
                        tokens.take(".")
                        pin = tokens.take()
                        tokens.take("(")
                        pins[pin] = read_expression(tokens, module) if tokens.peek() != ")" else []
                        tokens.take(")")
                        if tokens.peek() == ",":
                            tokens.take(",")
                    tokens.take(")")
                    tokens.take(";")
                    module.instances.append((keyword, instance, pins))
            tokens.take("endmodule")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
def cell_kind(cell, modules):
    if cell in modules:
        return "module"
    if cell.startswith("SDFH"):
        return "scan_flop"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("DFF", "SDFL", "DHL", "DLL", "ASYNC")):
        return "other_sequential"
    return "logic"


def pin_bit(module, pins, pin, index):
    bits = pins.get(pin, [])
    high, low = module.widths.get(pin, (len(bits) - 1, 0))
    position = high - index if high >= low else index - high
    if 0 <= position < len(bits):
        return bits[position]
    return None


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------
class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        for cell, instance, pins in module.instances:
            kind = cell_kind(cell, modules)
            if kind == "module":
                child = modules[cell]
                for pin, bits in pins.items():
                    direction = child.ports.get(pin)
                    names = child.bits(pin)
                    for child_bit, net in zip(names, bits):
                        entry = (instance, cell, child_bit)
                        table = self.drivers if direction == "output" else self.loads
                        self.add(table, net, entry)
                continue
            for pin, bits in pins.items():
                if not bits:
                    continue
                entry = (instance, cell, pin)
                output = pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
                self.add(self.drivers if output else self.loads, bits[0], entry)

    def add(self, table, net, entry):
        table.setdefault(self.module.canonical(net), []).append(entry)

    def net(self, instance_pins, pin):
        bits = instance_pins.get(pin, [])
        return self.module.canonical(bits[0]) if bits else None


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# From a net, every path through buffers and inverters is followed to the
# next chain element: a scan input, a partition's scan input or the end port.
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.pins = {}

    def of(self, module_name):
        if module_name not in self.connectivity:
            module = self.modules[module_name]
            self.connectivity[module_name] = Connectivity(module, self.modules)
            self.pins[module_name] = {instance: (cell, pins)
                                      for cell, instance, pins in module.instances}
        return self.connectivity[module_name], self.pins[module_name]

    def next_elements(self, module_name, net, end_net):
        connectivity, instances = self.of(module_name)
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                found.append(("end", None, inversions))
            for instance, cell, pin in connectivity.loads.get(current, []):
                kind = cell_kind(cell, self.modules)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = connectivity.net(instances[instance][1], "Y")
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
                elif kind == "module" and PORT_BIT.match(pin) and \
                        PORT_BIT.match(pin).group(1) == "scan_in":
                    found.append(("partition", (instance, cell, pin), inversions))
        return found

    def trace(self, module_name, start_bit, end_bit, prefix=""):
        module = self.modules[module_name]
        connectivity, instances = self.of(module_name)
        net = module.canonical(start_bit)
        end_net = module.canonical(end_bit)
        flops = []
        inversions = 0
        visited = set()
        while True:
            elements = self.next_elements(module_name, net, end_net)
            if len(elements) == 0:
                where = flops[-1][0] if flops else prefix + start_bit
                return flops, inversions, f"chain breaks after {where}"
            if len(elements) > 1:
                names = ", ".join(str(element[1]) for element in elements[:4])
                return flops, inversions, f"chain forks at net {prefix}{net} into {names}"
            kind, element, path_inversions = elements[0]
            inversions += path_inversions
            if kind == "end":
                return flops, inversions, None
            if element in visited:
                return flops, inversions, f"chain loops at {prefix}{element}"
            visited.add(element)
            if kind == "flop":
                pins = instances[element][1]
                flops.append((prefix + element, module_name, element))
                inversions += 1
                net = connectivity.net(pins, "QN")
                if net is None:
                    return flops, inversions, f"{prefix}{element} has no QN net"
                continue
            instance, cell, pin = element
            index = int(PORT_BIT.match(pin).group(2))
            inner, inner_inversions, error = self.trace(
                cell, pin, f"scan_out[{index}]", prefix + instance + "/")
            flops += inner
            inversions += inner_inversions
            if error:
                return flops, inversions, error
            out = pin_bit(self.modules[cell], instances[instance][1], "scan_out", index)
            if out is None:
                return flops, inversions, f"{prefix}{instance} leaves scan_out[{index}] open"
            net = module.canonical(out)

    # The clock pin is followed back through buffers, inverters and clock
    # gates, and up through partition ports, to a port of the top.
    def clock_root(self, stack, module_name, instance):
        connectivity, instances = self.of(module_name)
        net = connectivity.net(instances[instance][1], "CLK")
        while net is not None:
            drivers = connectivity.drivers.get(net, [])
            if not drivers:
                module = self.modules[module_name]
                port = PORT_BIT.match(net).group(1) if PORT_BIT.match(net) else net
                if module.ports.get(port) != "input":
                    return None
                if not stack:
                    return net
                parent, parent_instance = stack[-1]
                stack = stack[:-1]
                parent_connectivity, parent_instances = self.of(parent)
                index = PORT_BIT.match(net)
                cell, pins = parent_instances[parent_instance]
                bits = pins.get(port, [])
                if index:
                    bit = pin_bit(self.modules[cell], pins, port, int(index.group(2)))
                else:
                    bit = bits[0] if bits else None
                module_name = parent
                connectivity, instances = parent_connectivity, parent_instances
                net = self.modules[parent].canonical(bit) if bit else None
                continue
            driver, cell, pin = drivers[0]
            kind = cell_kind(cell, self.modules)
            if kind in ("buffer", "inverter"):
                net = connectivity.net(instances[driver][1], "A")
            elif kind == "clock_gate":
                net = connectivity.net(instances[driver][1], "CLK")
            else:
                return None
        return None

    def all_scan_flops(self, module_name, prefix=""):
        result = []
        for cell, instance, pins in self.modules[module_name].instances:
            kind = cell_kind(cell, self.modules)
            if kind == "scan_flop":
                result.append(prefix + instance)
            elif kind == "module":
                result += self.all_scan_flops(cell, prefix + instance + "/")
        return result

    def other_sequentials(self, module_name):
        count = 0
        for cell, instance, pins in self.modules[module_name].instances:
            kind = cell_kind(cell, self.modules)
            if kind == "other_sequential":
                count += 1
            elif kind == "module":
                count += self.other_sequentials(cell)
        return count


# ----------------------------------------------------------------------------
# Netlists from the placed databases
# ----------------------------------------------------------------------------
def latest_database(level):
    for stage in STAGES:
        path = os.path.join(ROOT, "build", level, stage + ".odb")
        if os.path.isfile(path):
            return path
    return None


def write_netlist(level, database, build):
    netlist = os.path.join(build, f"{level}.v")
    script = os.path.join(build, f"write_{level}.tcl")
    with open(script, "w") as commands:
        commands.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return None
    return netlist


def read_chain_report(path):
    if not os.path.isfile(path):
        return None
    lengths = {}
    with open(path) as report:
        lines = report.read().splitlines()
    for line in lines[1:]:
        words = line.split()
        if len(words) < 3 or not words[0].isdigit() or not words[2].isdigit():
            return None
        lengths[int(words[0])] = int(words[2])
    return lengths


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships models of the RVT cells only. An LVT or SLVT cell of the
# netlist is simulated as a renamed copy of its RVT twin.
def cell_models(modules, build):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, CELL_MODELS)
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        return None, "no ASAP7 cell models under $FLOW_HOME/" + CELL_MODELS
    files.append(os.path.join(folder, "empty.v"))
    files += sorted(glob.glob(os.path.join(ROOT, "macros", "*.v")))
    texts = {}
    for path in files:
        with open(path) as source:
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule", source.read(),
                                     re.MULTILINE | re.DOTALL):
                texts[match.group(1)] = match.group(0)

    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    variants = []
    missing = []
    for cell in sorted(used - set(modules) - set(texts)):
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin in texts and twin != cell:
            variants.append(texts[twin].replace(twin, cell, 1))
        else:
            missing.append(cell)
    variant_file = os.path.join(build, "threshold_variants.v")
    with open(variant_file, "w") as output:
        output.write("`timescale 1ns/10ps\n" + "\n\n".join(variants) + "\n")
    return files + [variant_file], missing


# ----------------------------------------------------------------------------
# Shift pattern
# ----------------------------------------------------------------------------
# Alternating bits come first, then a one that walks through the chain
# every 25 cycles.
def pattern(cycles):
    bits = []
    for cycle in range(cycles):
        if cycle < ALTERNATING_BITS:
            bits.append(cycle % 2)
        else:
            bits.append(int((cycle - ALTERNATING_BITS) % WALK_SPACING == 0))
    return bits


def write_testbench(path, top, module, clocks, chains, cycles, stimulus_file):
    width = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module srs_scan_tb;", ""]
    for name, direction in module.ports.items():
        declared = module.widths.get(name)
        span = f"[{declared[0]}:{declared[1]}] " if declared else ""
        if direction == "input":
            lines.append(f"    reg {span}{name} = 0;")
        else:
            lines.append(f"    wire {span}{name};")
    lines += [
        f"    reg stimulus [0:{cycles - 1}];",
        "    integer cycle;",
        "",
    ]
    for clock in clocks:
        lines.append(f"    always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    connections = ", ".join(f".{name}({name})" for name in module.ports)
    lines += [
        "",
        f"    {top} dut ({connections});",
        "",
        "    initial begin",
        f"        $readmemb(\"{stimulus_file}\", stimulus);",
        "        scan_en = 1'b1;",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"            @(negedge {clocks[0]});",
    ]
    outputs = ", ".join(chain["out"] for chain in chains)
    lines.append(f"            $display(\"SHIFT %0d %b\", cycle, {{{outputs}}});")
    for chain in chains:
        lines.append(f"            {chain['in']} = stimulus[cycle];")
    lines += [
        "        end",
        f"        $display(\"SHIFT END {width}\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def simulate(build, netlists, models, bench, timeout):
    image = os.path.join(build, "scan.vvp")
    sources = [bench] + netlists + models
    command = ["iverilog", "-g2012", "-s", "srs_scan_tb", "-o", image] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(build, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line]
        for line in errors[:20]:
            print("ICARUS " + line)
        return None, "Icarus cannot compile the netlist"
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True,
                            timeout=timeout, cwd=build)
    with open(os.path.join(build, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    return result, None


# ----------------------------------------------------------------------------
# Chains of the level
# ----------------------------------------------------------------------------
def read_level(level, args, build):
    netlists = [os.path.abspath(path) for path in args.netlist]
    if not netlists:
        for name in (level,) + PARTITIONS.get(level, ()):
            database = os.path.abspath(args.database) if args.database and name == level \
                else latest_database(name)
            if database is None or not os.path.isfile(database):
                verdict(level, False, f"no placed database of {name} in build/{name}")
            print(f"read: {os.path.relpath(database, ROOT)}")
            netlist = write_netlist(name, database, build)
            if netlist is None:
                verdict(level, False, f"write_verilog failed on {database}")
            netlists.append(netlist)
    for path in netlists:
        if not os.path.isfile(path):
            verdict(level, False, f"netlist {path} missing")
    try:
        modules = read_netlist(netlists)
    except (ValueError, IndexError) as error:
        verdict(level, False, f"netlist not parsed: {error}")
    if level not in modules:
        verdict(level, False, f"module {level} not found in the netlists")
    return netlists, modules


def trace_chains(level, tracer):
    top = tracer.modules[level]
    if "scan_in" not in top.ports or "scan_out" not in top.ports or "scan_en" not in top.ports:
        verdict(level, False, "scan_in, scan_out or scan_en port missing")
    chains = []
    for index in range(len(top.bits("scan_in"))):
        start = f"scan_in[{index}]" if "scan_in" in top.widths else "scan_in"
        end = f"scan_out[{index}]" if "scan_out" in top.widths else "scan_out"
        flops, inversions, error = tracer.trace(level, start, end)
        clocks = set()
        for path, module_name, instance in flops:
            stack = []
            parent = level
            for part in path.split("/")[:-1]:
                stack.append((parent, part))
                parent = tracer.of(parent)[1][part][0]
            clocks.add(tracer.clock_root(stack, module_name, instance))
        problems = [error] if error else []
        if None in clocks:
            problems.append("a flop clock does not trace back to a port")
        if len(clocks - {None}) > 1:
            problems.append("clocks " + ", ".join(sorted(clocks - {None})))
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"longer than {CHAIN_LIMIT} flops")
        if not flops:
            problems.append("no flop")
        chains.append({"index": index, "in": start, "out": end, "flops": flops,
                       "inversions": inversions, "clocks": clocks, "problems": problems,
                       "traced": error is None and bool(flops)})
    return chains


def compare_report(level, args, chains):
    report = args.chain_report
    if report is None and not args.netlist:
        report = os.path.join(ROOT, "build", level, "scan_chains.rpt")
    if report is None:
        print("note: no chain report given, lengths not compared with the flow's")
        return
    reported = read_chain_report(report)
    if reported is None:
        verdict(level, False, f"chain report {report} missing or not parsed")
    print(f"read: {os.path.relpath(os.path.abspath(report), ROOT)}, {len(reported)} chains")
    for chain in chains:
        length = reported.get(chain["index"])
        if length is not None and length != len(chain["flops"]):
            chain["problems"].append(f"the flow reported {length} flops")


def membership_faults(level, tracer, chains):
    on_chain = {}
    for chain in chains:
        for path, _, _ in chain["flops"]:
            on_chain.setdefault(path, []).append(chain["index"])
    every_flop = tracer.all_scan_flops(level)
    off_chain = [path for path in every_flop if path not in on_chain]
    repeated = [path for path, indices in on_chain.items() if len(indices) > 1]
    print(f"read: {len(every_flop)} scan flops in {len(chains)} chains, "
          f"{tracer.other_sequentials(level)} sequential cells without scan (not judged)")
    faults = []
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if repeated:
        faults.append(f"{len(repeated)} scan flops on two chains, first {repeated[0]}")
    return faults, len(every_flop)


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
def shift_chains(level, modules, netlists, chains, build, timeout):
    simulated = [chain for chain in chains if chain["traced"]]
    if not simulated:
        return
    models, missing = cell_models(modules, build)
    if models is None or missing:
        verdict(level, False, f"no cell model for {missing or 'any cell'}")

    longest = max(len(chain["flops"]) for chain in simulated)
    cycles = 2 * longest + ALTERNATING_BITS + 2 * WALK_SPACING
    bits = pattern(cycles)
    stimulus_file = os.path.join(build, "stimulus.txt")
    with open(stimulus_file, "w") as stimulus:
        stimulus.write("\n".join(str(bit) for bit in bits) + "\n")
    clocks = sorted({clock for chain in chains for clock in chain["clocks"] if clock})
    bench = os.path.join(build, "srs_scan_tb.v")
    write_testbench(bench, level, modules[level], clocks, simulated, cycles, stimulus_file)

    try:
        result, error = simulate(build, netlists, models, bench, timeout)
    except subprocess.TimeoutExpired:
        verdict(level, False, "simulation timed out")
    if error:
        verdict(level, False, error)
    samples = {}
    finished = False
    for line in result.stdout.splitlines():
        words = line.split()
        if line.startswith("SHIFT END"):
            finished = True
        elif line.startswith("SHIFT ") and len(words) == 3:
            samples[int(words[1])] = words[2]
    if result.returncode != 0 or not finished or len(samples) != cycles:
        verdict(level, False, f"simulation ended early, {len(samples)} of {cycles} cycles")

    # The output seen before the edge of cycle t is the input of cycle
    # t - N, inverted once for every inverting stage.
    for position, chain in enumerate(simulated):
        length = len(chain["flops"])
        parity = chain["inversions"] % 2
        wrong = [(cycle, samples[cycle][position], str(bits[cycle - length] ^ parity))
                 for cycle in range(length, cycles)
                 if samples[cycle][position] != str(bits[cycle - length] ^ parity)]
        chain["checked"] = cycles - length
        if wrong:
            cycle, seen, expected = wrong[0]
            chain["problems"].append(f"{len(wrong)} of {chain['checked']} bits wrong, "
                                     f"first at cycle {cycle} ({seen} for {expected})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", help="placed database, default the latest stage")
    parser.add_argument("--netlist", action="append", default=[],
                        help="Verilog netlist read instead of a database, may be repeated")
    parser.add_argument("--chain-report", help="the flow's chain report, default "
                        "build/LEVEL/scan_chains.rpt when the database is read")
    parser.add_argument("--build", help="work folder, default build/checks/scan/LEVEL")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    level = args.level
    build = os.path.abspath(args.build or os.path.join(ROOT, "build", "checks", "scan", level))
    os.makedirs(build, exist_ok=True)

    netlists, modules = read_level(level, args, build)
    tracer = Tracer(modules)
    chains = trace_chains(level, tracer)
    compare_report(level, args, chains)
    faults, flop_count = membership_faults(level, tracer, chains)
    shift_chains(level, modules, netlists, chains, build, args.timeout)

    print(f"{'chain':>5}  {'clock':<10} {'flops':>6} {'inverting':>9}  {'result':<6} detail")
    for chain in chains:
        clocks = ",".join(sorted(clock for clock in chain["clocks"] if clock)) or "-"
        state = "FAIL" if chain["problems"] else "PASS"
        detail = "; ".join(chain["problems"])
        if chain["traced"] and not any("bits wrong" in problem for problem in chain["problems"]):
            detail = "; ".join([f"{chain['checked']} bits shifted out as shifted in"] +
                               chain["problems"])
        print(f"{chain['index']:>5}  {clocks:<10} {len(chain['flops']):>6} "
              f"{chain['inversions']:>9}  {state:<6} {detail}")
    for fault in faults:
        print("FAIL " + fault)

    failed = [chain for chain in chains if chain["problems"]]
    if failed or faults:
        verdict(level, False, "; ".join([f"{len(failed)} of {len(chains)} chains failed"] + faults))
    verdict(level, True, f"{len(chains)} chains, {flop_count} flops, "
                         f"longest {max(len(chain['flops']) for chain in chains)}")


if __name__ == "__main__":
    main()
