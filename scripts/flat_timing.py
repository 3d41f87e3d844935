#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat engine timing check in both modes and corners
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("srs_lane", "srs_tracker", "srs_engine")
PARTITIONS = {"u_lane0": "srs_lane", "u_lane1": "srs_lane", "u_lane2": "srs_lane",
              "u_lane3": "srs_lane", "u_tracker": "srs_tracker"}
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECK_DIR = os.path.join(ROOT, "build", "checks", "flat_timing")
DEV_DIR = os.path.join(CHECK_DIR, "dev")
TIMEOUT_S = 3600

# Capacitance and resistance units of a SPEF header, in farad and ohm
UNITS = {"*C_UNIT": {"PF": 1e-12, "FF": 1e-15}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}

FIGURE = re.compile(r"^flat: (group|clock) (setup|hold) (.*) wns_ps (\S+) tns_ps (\S+) "
                    r"violations (\d+) endpoints (\d+)$")
PORT_CLOCK = re.compile(r"^flat: port_clock (\S+) pairs (\d+) inside (\S+) (\S+) (\S+) "
                        r"outside (\S+) (\S+) (\S+) skew (\S+) (\S+)$")
ANNOTATION = re.compile(r"^flat: annotation unannotated (\d+) partial (\d+) floating (\d+)$")

# The two clocks are asynchronous, and every path between them is bounded
# by set_max_delay, so a common period is never needed.
COMMON_PERIOD = "Warning 1010: No common period was found between clocks clk and pclk."
BLACK_BOX = re.compile(r"^Warning 198: .* module (\S+) not found\. Creating black box for (\S+)\.$")
OPEN_PORT = re.compile(r"^Warning 1655: \S+ line \d+, (\S+) not connected to net (\w+)/(\S+)\.$")
INSTANCE = re.compile(r"^\s*(srs_lane|srs_tracker)\s+(\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def verdict(name, passed, detail, report=None):
    line = f"CHECK {'PASS' if passed else 'FAIL'} flat_timing {name} ({detail})"
    if report and os.path.isfile(report):
        with open(report, "a") as output:
            output.write(line + "\n")
    print(line)
    return passed


def relative(path):
    name = os.path.relpath(path, ROOT)
    return path if name.startswith("..") else name


# ----------------------------------------------------------------------------
# Development inputs
# ----------------------------------------------------------------------------
def export_dev(stage, threads):
    failed = []
    for level in LEVELS:
        database = os.path.join(ROOT, "build", level, stage + ".odb")
        output = os.path.join(DEV_DIR, level)
        os.makedirs(output, exist_ok=True)
        if not os.path.isfile(database):
            print(f"missing {relative(database)}")
            failed.append(level)
            continue
        environment = dict(os.environ, LEVEL=level, DATABASE=database, OUTPUT_DIR=output)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        log = os.path.join(output, "export.log")
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads),
                                     "scripts/flat_timing_dev.tcl"], cwd=ROOT, env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        print(f"{level}: {relative(database)} to {relative(output)}, exit {result.returncode}")
        if result.returncode != 0:
            failed.append(level)
    sys.exit(1 if failed else 0)


# ----------------------------------------------------------------------------
# Parasitics joined at the partition pins
# ----------------------------------------------------------------------------
# sta keeps the SPEF of a partition net and the SPEF of the top net that
# meets it at the partition pin as two networks, so the driver on one side
# never sees the wire and the loads on the other (report_parasitic_annotation
# counts it partially annotated). Every net that crosses a partition pin is
# therefore taken out of the level files and written again, with its pieces
# joined at the pin, into boundary.spef. Coupling capacitance is grounded at
# its own node there, as sta does when it reads SPEF without
# -keep_capacitive_coupling.
class Spef:
    def __init__(self, path, boundary_test):
        self.path = path
        self.head = []
        self.header = []
        self.names = {}
        self.divider = "/"
        self.delimiter = ":"
        self.units = {}
        self.kept = []
        self.crossing = []
        section = None
        block = None
        with open(path) as source:
            for line in source:
                word = line.split(None, 1)[0] if line.strip() else ""
                if word == "*D_NET":
                    block = [line]
                    continue
                if block is not None:
                    block.append(line)
                    if word == "*END":
                        if boundary_test(self, block):
                            self.crossing.append(block)
                        else:
                            self.kept.append(block)
                        block = None
                    continue
                if word in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    self.header = self.header or list(self.head)
                if word == "*NAME_MAP":
                    section = "names"
                elif word.startswith("*") and not word[1:].isdigit():
                    section = None
                elif section == "names" and word:
                    number, name = line.split(None, 1)
                    self.names[number] = name.strip()
                if word in UNITS:
                    count, unit = line.split()[1:3]
                    self.units[word] = float(count) * UNITS[word][unit.upper()]
                if word == "*DIVIDER":
                    self.divider = line.split()[1]
                elif word == "*DELIMITER":
                    self.delimiter = line.split()[1]
                self.head.append(line)
        if block is not None:
            raise ValueError(f"{path}: net section without *END")
        if not self.header:
            self.header = list(self.head)

    def name(self, token):
        if token.startswith("*"):
            number, colon, rest = token.partition(self.delimiter)
            if number in self.names:
                return self.names[number] + colon + rest
        return token

    def write(self, path):
        with open(path, "w") as output:
            output.writelines(self.head)
            for block in self.kept:
                output.writelines(block)


def connections(spef, block):
    found = []
    section = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            section = fields[0]
            continue
        if section == "*CONN" and fields[0] in ("*P", "*I"):
            found.append((fields[0], spef.name(fields[1]), fields[2]))
    return found


def top_crossing(spef, block):
    return any(kind == "*I" and name.partition(spef.delimiter)[0] in PARTITIONS
               for kind, name, _ in connections(spef, block))


def partition_crossing(spef, block):
    return any(kind == "*P" for kind, _, _ in connections(spef, block))


def bare(name):
    return name.replace("\\", "")


class Piece:
    def __init__(self, spef, block, prefix, scale):
        self.spef = spef
        self.prefix = prefix
        capacitance, resistance = scale
        fields = block[0].split()
        self.net = spef.name(fields[1])
        self.total = float(fields[2]) * capacitance
        self.connections = connections(spef, block)
        self.caps = []
        self.resistors = []
        section = None
        for line in block[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*"):
                section = fields[0]
                continue
            if section == "*CAP":
                self.caps.append([spef.name(field) for field in fields[1:-1]] +
                                 [f"{float(fields[-1]) * capacitance:g}"])
            elif section == "*RES":
                self.resistors.append([spef.name(fields[1]), spef.name(fields[2]),
                                       f"{float(fields[3]) * resistance:g}"])
        self.local_pins = {name for _, name, _ in self.connections}
        self.highest = 0
        for node in [node for cap in self.caps for node in cap[:-1]] + \
                [node for resistor in self.resistors for node in resistor[:2]]:
            identity = self.internal(node)
            if identity is not None:
                self.highest = max(self.highest, identity)

    def internal(self, node):
        head, colon, tail = node.rpartition(self.spef.delimiter)
        if colon and head == self.net and tail.isdigit():
            return int(tail)
        return None

    def junction(self, node):
        if self.prefix:
            if self.spef.delimiter not in node:
                return (self.prefix, bare(node))
            return None
        instance, colon, pin = node.partition(self.spef.delimiter)
        if colon and instance in PARTITIONS:
            return (instance, bare(pin))
        return None

    def is_local(self, node):
        return self.internal(node) is not None or node in self.local_pins or \
            node.rpartition(self.spef.delimiter)[0] == self.net


def join_boundary(top, partition_files, output):
    pieces = [Piece(top, block, "", (1.0, 1.0)) for block in top.crossing]
    for instance, level in PARTITIONS.items():
        spef = partition_files[level]
        scale = tuple(spef.units[word] / top.units[word] for word in ("*C_UNIT", "*R_UNIT"))
        pieces += [Piece(spef, block, instance, scale) for block in spef.crossing]

    # Pieces that share a partition pin belong to one net
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    owner = {}
    for index, piece in enumerate(pieces):
        for _, name, _ in piece.connections:
            key = piece.junction(name)
            if key is None:
                continue
            if key in owner:
                parent[root(index)] = root(owner[key])
            else:
                owner[key] = index
    groups = {}
    for index in range(len(pieces)):
        groups.setdefault(root(index), []).append(index)

    nets = 0
    with open(output, "w") as stream:
        stream.writelines(top.header)
        for members in groups.values():
            members.sort(key=lambda index: (pieces[index].prefix != "", index))
            first = pieces[members[0]]
            name = first.net if not first.prefix else f"{first.prefix}{top.divider}{first.net}"
            offsets = {}
            next_identity = 0
            for index in members:
                offsets[index] = next_identity
                next_identity += pieces[index].highest + 1
            junctions = {}

            def node_name(index, node):
                piece = pieces[index]
                key = piece.junction(node)
                if key is not None:
                    nonlocal next_identity
                    if key not in junctions:
                        junctions[key] = next_identity
                        next_identity += 1
                    return f"{name}{top.delimiter}{junctions[key]}"
                identity = piece.internal(node)
                if identity is not None:
                    return f"{name}{top.delimiter}{identity + offsets[index]}"
                if piece.prefix:
                    return f"{piece.prefix}{top.divider}{node}"
                return node

            lines = []
            total = 0.0
            lines.append("*CONN\n")
            for index in members:
                piece = pieces[index]
                total += piece.total
                for kind, node, direction in piece.connections:
                    if piece.junction(node) is None:
                        lines.append(f"{kind} {node_name(index, node)} {direction}\n")
            lines.append("*CAP\n")
            count = 0
            for index in members:
                piece = pieces[index]
                for cap in piece.caps:
                    node = cap[0]
                    if len(cap) == 3 and not piece.is_local(node):
                        node = cap[1]
                    count += 1
                    lines.append(f"{count} {node_name(index, node)} {cap[-1]}\n")
            lines.append("*RES\n")
            count = 0
            for index in members:
                for first_node, second_node, value in pieces[index].resistors:
                    count += 1
                    lines.append(f"{count} {node_name(index, first_node)} "
                                 f"{node_name(index, second_node)} {value}\n")
            stream.write(f"\n*D_NET {name} {total:g}\n")
            stream.writelines(lines)
            stream.write("*END\n")
            nets += 1
    return len(pieces), nets


def stitch(inputs, folder):
    os.makedirs(folder, exist_ok=True)
    top = Spef(os.path.join(inputs, "srs_engine", "final.spef"), top_crossing)
    partition_files = {}
    for level in ("srs_lane", "srs_tracker"):
        partition_files[level] = Spef(os.path.join(inputs, level, "final.spef"), partition_crossing)
    for spef in [top] + list(partition_files.values()):
        if set(spef.units) != set(UNITS) or spef.divider != "/" or spef.delimiter != ":":
            raise ValueError(f"{spef.path}: units, divider or delimiter not read")
    for spef, level in [(top, "srs_engine")] + [(spef, level) for level, spef in partition_files.items()]:
        spef.write(os.path.join(folder, level + ".spef"))
    return join_boundary(top, partition_files, os.path.join(folder, "boundary.spef"))


# ----------------------------------------------------------------------------
# Ports that the engine leaves open
# ----------------------------------------------------------------------------
# A partition output that the top does not use has no net outside, and its
# SPEF port then has nothing to join in the flat netlist.
def open_ports(netlist):
    with open(netlist) as source:
        text = source.read()
    connected = {}
    for match in INSTANCE.finditer(text):
        connected[match.group(2)] = {port for port, net in CONNECTION.findall(match.group(3)) if net}
    return connected


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def read_log(path, connected):
    found = {"inputs": 0, "missing": [], "errors": [], "unparsed": [], "figures": [],
             "ports": [], "annotation": {}, "done": False, "linked": None, "open_ports": []}
    with open(path) as log:
        for raw in log:
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("flat: input "):
                found["inputs"] += 1
            elif line.startswith("flat: missing "):
                found["missing"].append(line.split(" ", 2)[2])
            elif line.startswith("flat: error "):
                found["errors"].append(line.split(" ", 2)[2])
            elif line.startswith("flat: linked "):
                found["linked"] = line.split()[2]
            elif line == "flat: done":
                found["done"] = True
            elif ANNOTATION.match(line):
                counts = [int(count) for count in ANNOTATION.match(line).groups()]
                found["annotation"] = dict(zip(("unannotated", "partial", "floating"), counts))
            elif FIGURE.match(line):
                kind, check, names, wns, tns, violations, endpoints = FIGURE.match(line).groups()
                found["figures"].append((kind, check, names, float(wns), float(tns),
                                         int(violations), int(endpoints)))
            elif PORT_CLOCK.match(line):
                found["ports"].append(PORT_CLOCK.match(line).groups())
            elif line == COMMON_PERIOD:
                pass
            elif BLACK_BOX.match(line):
                module, instance = BLACK_BOX.match(line).groups()
                found["errors"].append(f"{instance} linked as a black box, module {module} not found")
            elif OPEN_PORT.match(line):
                port, instance, net = OPEN_PORT.match(line).groups()
                if instance in connected and port == net and port not in connected[instance]:
                    found["open_ports"].append(f"{instance}/{port}")
                else:
                    found["unparsed"].append(line)
            elif line.startswith("Error"):
                found["errors"].append(line)
            else:
                found["unparsed"].append(line)
    return found


# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------
def time_one(mode, corner, settings):
    name = f"{mode} {corner}"
    report = os.path.join(settings["output"], f"{mode}_{corner}.rpt")
    log = os.path.join(settings["output"], f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)

    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_SDC=settings["sdc"][mode], FLAT_INPUTS=settings["inputs"],
                       FLAT_REPORT=report, FLAT_PARASITICS=settings["parasitics"],
                       FLAT_SPEF_DIR=settings["spef_dir"])
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(settings["threads"]), "-exit",
               "scripts/flat_timing.tcl"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return verdict(name, False, f"sta did not finish in {TIMEOUT_S} s, see {log}", report), []
    found = read_log(log, settings["connected"])

    # Run and annotation
    problems = []
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode}")
    if found["missing"]:
        problems.append("missing " + ", ".join(found["missing"]))
    if found["errors"]:
        problems.append(f"{len(found['errors'])} errors, first: {found['errors'][0]}")
    if found["unparsed"]:
        problems.append(f"{len(found['unparsed'])} unparsed lines, first: {found['unparsed'][0]}")
    if not found["done"]:
        problems.append("the timing script did not finish")
    if settings["parasitics"] != "none":
        annotation = found["annotation"]
        if not annotation:
            problems.append("no parasitic annotation report")
        elif annotation["unannotated"] or annotation["partial"]:
            problems.append(f"{annotation['unannotated']} unannotated and {annotation['partial']} "
                            f"partially annotated drivers")

    # Slack
    clocks = [figure for figure in found["figures"] if figure[0] == "clock"]
    if not clocks and found["done"]:
        problems.append("no clock was timed")
    summary = []
    for kind, check, clock, wns, tns, violations, endpoints in clocks:
        summary.append(f"{check} {clock} {wns:+.1f} ps")
        if wns < 0:
            problems.append(f"{check} {clock} WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                            f"{violations} endpoints")

    # Port register skew
    ports = {row[0]: row for row in found["ports"]}
    absent = [instance for instance in PARTITIONS if instance not in ports or int(ports[instance][1]) == 0]
    if found["done"] and absent:
        problems.append("no register pair across " + ", ".join(absent))
    worst = None
    for instance, row in sorted(ports.items()):
        skew = max(abs(float(row[8])), abs(float(row[9])))
        if worst is None or skew > worst[1]:
            worst = (instance, skew)
        if skew > settings["skew_limit"]:
            problems.append(f"port register skew of {instance} {float(row[8]):.1f} to "
                            f"{float(row[9]):.1f} ps (at most {settings['skew_limit']:g} ps)")
    if worst is not None:
        summary.append(f"port skew {worst[1]:.1f} ps at {worst[0]}")

    with open(report, "a") as stream:
        stream.write("Judged\n")
        for port in found["open_ports"]:
            stream.write(f"  note: {port} is left open in the engine, its SPEF port has no net\n")
        for problem in problems:
            stream.write(f"  {problem}\n")
        for line in found["unparsed"][:20]:
            stream.write(f"  unparsed: {line}\n")
        stream.write("\n")

    if settings["parasitics"] == "none":
        return verdict(name, False, "estimate without parasitics (--no-spef), never a pass; "
                       + "; ".join(problems or summary), report), summary
    if problems:
        return verdict(name, False, "; ".join(problems), report), summary
    return verdict(name, True, ", ".join(summary), report), summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=MODES, help="time one mode only, a partial check")
    parser.add_argument("--corner", choices=CORNERS, help="time one corner only, a partial check")
    parser.add_argument("--port-skew-limit-ps", type=float,
                        help="largest skew between the port registers on the two sides of a "
                             "partition boundary")
    parser.add_argument("--inputs", default=os.path.join(ROOT, "build"),
                        help="folder with LEVEL/final.v and LEVEL/final.spef, default build")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"),
                        help="folder with srs_engine_MODE.sdc, default constraints")
    parser.add_argument("--no-spef", action="store_true",
                        help="time without parasitics, an estimate that never passes")
    parser.add_argument("--plain-spef", action="store_true",
                        help="read each level's SPEF as it is, without joining the nets "
                             "at the partition pins")
    parser.add_argument("--output", default=CHECK_DIR,
                        help="folder of the reports, the logs and the joined SPEF, "
                             "default build/checks/flat_timing")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    parser.add_argument("--export-dev", metavar="STAGE",
                        help="write netlists and placement SPEF of build/LEVEL/STAGE.odb "
                             "to build/checks/flat_timing/dev and stop")
    args = parser.parse_args()

    if args.export_dev:
        export_dev(args.export_dev, args.threads)
    if args.port_skew_limit_ps is None:
        parser.error("--port-skew-limit-ps is needed")

    modes = [args.mode] if args.mode else list(MODES)
    corners = [args.corner] if args.corner else list(CORNERS)
    inputs = os.path.abspath(args.inputs)
    output = os.path.abspath(args.output)
    os.makedirs(output, exist_ok=True)
    where = "" if inputs == os.path.join(ROOT, "build") else f", inputs {inputs}"

    # Inputs
    sdc = {mode: os.path.join(os.path.abspath(args.constraints), f"srs_engine_{mode}.sdc")
           for mode in MODES}
    needed = [os.path.join(inputs, level, "final.v") for level in LEVELS]
    if not args.no_spef:
        needed += [os.path.join(inputs, level, "final.spef") for level in LEVELS]
    needed += [sdc[mode] for mode in modes]
    missing = [relative(path) for path in needed if not os.path.isfile(path)]
    if missing:
        verdict("all", False, "missing " + ", ".join(missing) + where)
        sys.exit(1)
    connected = open_ports(os.path.join(inputs, "srs_engine", "final.v"))
    if not all(instance in connected for instance in PARTITIONS):
        verdict("all", False, "the engine netlist lacks a partition instance" + where)
        sys.exit(1)

    # Parasitics, joined once for every run
    parasitics = "none" if args.no_spef else "plain" if args.plain_spef else "joined"
    spef_dir = os.path.join(output, "spef")
    if parasitics == "joined":
        try:
            pieces, nets = stitch(inputs, spef_dir)
        except (OSError, ValueError, KeyError) as error:
            verdict("all", False, f"SPEF not joined: {error}" + where)
            sys.exit(1)
        print(f"joined {pieces} net pieces at the partition pins into {nets} nets")

    # Timing
    settings = {"sdc": sdc, "inputs": inputs, "output": output, "parasitics": parasitics,
                "spef_dir": spef_dir, "threads": args.threads, "connected": connected,
                "skew_limit": args.port_skew_limit_ps}
    failed = []
    for mode in modes:
        for corner in corners:
            passed, _ = time_one(mode, corner, settings)
            if not passed:
                failed.append(f"{mode} {corner}")

    timed = f"{len(modes) * len(corners)} runs"
    if failed:
        verdict("all", False, f"{len(failed)} of {timed} failed: {', '.join(failed)}{where}")
        sys.exit(1)
    left_out = [f"{mode} {corner}" for mode in MODES for corner in CORNERS
                if mode not in modes or corner not in corners]
    if left_out:
        print(f"CHECK PARTIAL flat_timing (not run: {', '.join(left_out)}{where})")
        sys.exit(0)
    verdict("all", True, f"{timed}, port skew at most {args.port_skew_limit_ps:g} ps{where}")
    sys.exit(0)


if __name__ == "__main__":
    main()
