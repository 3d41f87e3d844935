# ============================================================================
# patch.py
# Functional ECO patch from a resynthesized netlist
# ============================================================================
#
# Run as: openroad -python flow/eco/patch.py --database ODB --netlist V
#             --patch TCL --report RPT

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys

import odb

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|[01]", text)


def parse_function(text):
    """Liberty function as nested tuples: ('var', n), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values) ^ MASK
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": [], "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    cell["sequential"] = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
    for name, cell in cells.items():
        for pin, text in list(cell["outputs"].items()):
            if name.startswith("TIEHI"):
                text = "1"
            elif name.startswith("TIELO"):
                text = "0"
            cell["outputs"][pin] = parse_function(text) if text and not cell["sequential"] else None
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Netlist:
    """Flat gate netlist: instances with pin-to-net maps, drivers by net."""

    def __init__(self):
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        self.original = {}

    def add(self, name, master, pins, directions):
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            if directions.get(pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


def plain(name):
    return name.replace("\\", "")


def read_database(path, cells):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    netlist = Netlist()
    macro_pins = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs.add(plain(bterm.getName()))
            netlist.driver[plain(net.getName())] = ("port", plain(bterm.getName()))
        elif bterm.getIoType() == "OUTPUT":
            netlist.outputs.add(plain(bterm.getName()))
            netlist.loads.setdefault(plain(net.getName()), []).append(("port", plain(bterm.getName())))
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        directions = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            name = iterm.getMTerm().getName()
            pins[name] = plain(net.getName()) if net is not None else None
            if net is not None:
                netlist.original[pins[name]] = net.getName()
            directions[name] = "output" if iterm.isOutputSignal() else "input"
        if master.getName() not in cells:
            macro_pins[master.getName()] = {name: direction for name, direction in directions.items()}
        if pins:
            netlist.add(plain(inst.getName()), master.getName(), pins, directions)
    return netlist, macro_pins


def verilog_statements(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statement = []
    for token in re.findall(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[(){},;.=:]", text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def read_verilog(path, cells, macro_pins):
    netlist = Netlist()
    widths = {}
    aliases = {}

    def bits(tokens):
        """Net names of a connection expression, most significant first."""
        names = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                for bit in reversed(range(int(width))):
                    names.append("1'b1" if number >> bit & 1 else "1'b0")
                index += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            select = tokens[index + 1] if index + 1 < len(tokens) and tokens[index + 1].startswith("[") else None
            if select is not None and not token.startswith("\\"):
                index += 1
                inner = select[1:-1]
                if ":" in inner:
                    high, low = (int(part) for part in inner.split(":"))
                    step = -1 if high >= low else 1
                    names.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                else:
                    names.append("%s[%d]" % (name, int(inner)))
            elif name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                names.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
            else:
                names.append(name)
            index += 1
        return names

    for statement in verilog_statements(path):
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0].startswith("["):
                high, low = (int(part) for part in rest[0][1:-1].split(":"))
                width = (high, low)
                rest = rest[1:]
            for token in rest:
                if token == ",":
                    continue
                name = token[1:] if token.startswith("\\") else token
                if width is not None:
                    widths[name] = width
                if keyword == "wire":
                    continue
                for bit in bits([token]):
                    (netlist.inputs if keyword == "input" else netlist.outputs).add(bit)
        elif keyword == "assign":
            equals = statement.index("=")
            for left, right in zip(bits(statement[1:equals]), bits(statement[equals + 1:])):
                aliases[left] = right
        elif keyword in ("module", "endmodule"):
            continue
        else:
            master = keyword
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            connections = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    connections[pin] = bits(statement[start:end])
                    index = end + 1
                else:
                    index += 1
            pins = {}
            directions = {}
            for pin, nets in connections.items():
                if len(nets) == 1 and (master in cells or pin in macro_pins.get(master, {})):
                    pins[pin] = nets[0]
                    directions[pin] = direction_of(cells, macro_pins, master, pin)
                else:
                    for position, net in enumerate(nets):
                        key = "%s[%d]" % (pin, len(nets) - 1 - position)
                        pins[key] = net
                        directions[key] = direction_of(cells, macro_pins, master, key)
            netlist.add(name, master, pins, directions)

    for bit in netlist.inputs:
        netlist.driver[bit] = ("port", bit)
    for bit in netlist.outputs:
        netlist.loads.setdefault(bit, []).append(("port", bit))

    # Aliases of assign statements become buffers of no cell.
    for left, right in aliases.items():
        netlist.instances["assign:" + left] = ("=", {"A": right, "Y": left})
        netlist.driver[left] = ("assign:" + left, "Y")
        netlist.loads.setdefault(right, []).append(("assign:" + left, "A"))
    return netlist


def direction_of(cells, macro_pins, master, pin):
    if master in cells:
        return "output" if pin in cells[master]["outputs"] else "input"
    return macro_pins.get(master, {}).get(pin, "input")


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
def random_word(seed, key):
    digest = hashlib.shake_256(("%d:%s" % (seed, key)).encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Simulator:
    """Random-pattern values of every net, from registers, ports and macros."""

    def __init__(self, netlist, cells, seed, held):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.held = held
        self.values = {"1'b0": 0, "1'b1": MASK}

    def source_value(self, instance, pin):
        if instance == "port":
            if pin in self.held:
                return MASK if self.held[pin] else 0
            return random_word(self.seed, "port:" + pin)
        master, _ = self.netlist.instances[instance]
        if master in self.cells and self.cells[master]["sequential"]:
            state = random_word(self.seed, "reg:" + instance)
            return state ^ MASK if pin.startswith("QN") else state
        return random_word(self.seed, "macro:%s/%s" % (instance, pin))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.values[current] = self.source_value(instance, pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            if master == "=":
                inputs = {"A": pins["A"]}
                function = ("var", "A")
            elif master in self.cells and self.cells[master]["outputs"].get(pin) is not None:
                function = self.cells[master]["outputs"][pin]
                inputs = {name: pins.get(name) for name in self.cells[master]["inputs"]}
            else:
                self.values[current] = self.source_value(instance, pin)
                stack.pop()
                continue
            missing = [n for n in inputs.values() if n is not None and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {name: (self.values[n] if n is not None else 0) for name, n in inputs.items()}
            self.values[current] = evaluate(function, values)
            stack.pop()
        return self.values[net]


def is_register(netlist, cells, instance):
    master, _ = netlist.instances[instance]
    return master in cells and cells[master]["sequential"]



# ----------------------------------------------------------------------------
# Local remapping of the patch
# ----------------------------------------------------------------------------
# ABC maps each select as an AND2 or AND3 into an AO21. The pair becomes one
# AO22 or AO32 where the AND has no other load. ABC's fanout buffers are
# left out, and the repair after placement buffers what needs it.
def simplify(cells_out, flops, reconnects):
    def loads_of():
        loads = {}
        for cell, _, connections, _ in cells_out:
            for pin, reference in connections.items():
                if pin != "Y" and reference[0] == "new":
                    loads.setdefault(reference[1], []).append((cell, pin))
        for _, _, d_net, _ in flops:
            if d_net[0] == "new":
                loads.setdefault(d_net[1], []).append(("flop", "D"))
        for _, _, reference in reconnects:
            if reference[0] == "new":
                loads.setdefault(reference[1], []).append(("reconnect", "D"))
        return loads

    def rename(old, new):
        for _, _, connections, _ in cells_out:
            for pin, reference in connections.items():
                if reference == old:
                    connections[pin] = new
        for index, (name, master, d_net, q_net) in enumerate(flops):
            if d_net == old:
                flops[index] = (name, master, new, q_net)
        for index, (name, pin, reference) in enumerate(reconnects):
            if reference == old:
                reconnects[index] = (name, pin, new)

    for cell in [entry for entry in cells_out if entry[1].startswith("BUFx")]:
        cells_out.remove(cell)
        rename(cell[2]["Y"], cell[2]["A"])

    drivers = {entry[2]["Y"][1]: entry for entry in cells_out if "Y" in entry[2]}
    loads = loads_of()
    merged = []
    for entry in cells_out:
        name, master, connections, source = entry
        if not master.startswith("AO21x") or connections["B"][0] != "new":
            merged.append(entry)
            continue
        feeder = drivers.get(connections["B"][1])
        if feeder is None or len(loads[connections["B"][1]]) != 1:
            merged.append(entry)
            continue
        if feeder[1].startswith("AND2x"):
            master = "AO22x1_ASAP7_75t_R"
            connections = {"A1": connections["A1"], "A2": connections["A2"],
                           "B1": feeder[2]["A"], "B2": feeder[2]["B"], "Y": connections["Y"]}
        elif feeder[1].startswith("AND3x"):
            master = "AO32x1_ASAP7_75t_R"
            connections = {"A1": feeder[2]["A"], "A2": feeder[2]["B"], "A3": feeder[2]["C"],
                           "B1": connections["A1"], "B2": connections["A2"], "Y": connections["Y"]}
        else:
            merged.append(entry)
            continue
        merged.append((name, master, connections, source))
        feeder[2]["dropped"] = True
    return [entry for entry in merged if "dropped" not in entry[2]]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    arguments = parser.parse_args()

    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib*")))
    cells = read_liberty(libraries)
    held = {entry.split("=")[0]: int(entry.split("=")[1]) for entry in arguments.hold}

    base, macro_pins = read_database(arguments.database, cells)
    new = read_verilog(arguments.netlist, cells, macro_pins)
    base_values = Simulator(base, cells, 1, held)
    new_values = Simulator(new, cells, 1, held)

    # Base nets by value. Constant-looking values are left out, because
    # rare events such as wide compares read as constants here.
    by_value = {}
    for net in base.driver:
        value = base_values.value(net)
        if value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    # Registers whose next state changed, and new registers
    base_registers = {name for name in base.instances if is_register(base, cells, name)}
    changed = []
    added = []
    for name in sorted(new.instances):
        if not is_register(new, cells, name):
            continue
        d_net = new.instances[name][1].get("D")
        if name not in base_registers:
            added.append(name)
        elif new_values.value(d_net) != base_values.value(base.instances[name][1]["D"]):
            changed.append(name)

    # Ports and macro inputs must not change.
    for output in sorted(new.outputs):
        if output in base.outputs and not output.startswith("scan_out"):
            base_net = next((n for n, loads in base.loads.items() if ("port", output) in loads), None)
            if base_net is not None and new_values.value(output) != base_values.value(base_net):
                sys.exit("patch: output %s changes, which this script does not patch" % output)

    new_net_names = {}
    cells_out = []
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return "%s_%d" % (prefix, counter[0])

    def choose(candidates, hint):
        def rank(net):
            if net in hint:
                return 0
            driver = base.driver.get(net)
            if driver and driver[0] != "port":
                master = base.instances[driver[0]][0]
                if master in cells and cells[master]["outputs"].get(driver[1]) in (("var", "A"),):
                    return 2
            return 1
        return sorted(candidates, key=lambda net: (rank(net), net))[0]

    def resolve(net, hint):
        if net in new_net_names:
            return new_net_names[net]
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "port" and driver[0] in added:
            name = fresh("eco_net")
            new_net_names[net] = ("new", name)
            return new_net_names[net]
        value = new_values.value(net)
        if value in by_value:
            new_net_names[net] = ("base", choose(by_value[value], hint))
            return new_net_names[net]
        if driver is None or driver[0] == "port":
            sys.exit("patch: %s has no counterpart in the database" % net)
        instance, pin = driver
        master, pins = new.instances[instance]
        if master == "=":
            return resolve(pins["A"], hint)
        if master not in cells:
            sys.exit("patch: %s is driven by macro %s" % (net, instance))
        name = fresh("eco_net")
        new_net_names[net] = ("new", name)
        connections = {}
        for input_pin in cells[master]["inputs"]:
            connections[input_pin] = resolve(pins[input_pin], hint)
        connections[pin] = ("new", name)
        cells_out.append((fresh("eco_cell"), master, connections, instance))
        return new_net_names[net]

    reconnects = []
    for name in changed:
        hint = {base.instances[name][1]["D"]}
        reconnects.append((name, "D", resolve(new.instances[name][1]["D"], hint)))
    flops = []
    for name in added:
        master, pins = new.instances[name]
        d_net = resolve(pins["D"], set())
        q_net = resolve(pins["QN"], set())
        flops.append((name, master, d_net, q_net))

    cells_out = simplify(cells_out, flops, reconnects)

    # A second, independent draw checks every register of the patched
    # database against the new netlist.

    patched = Netlist()
    patched.instances = dict(base.instances)
    patched.driver = dict(base.driver)
    patched.inputs = base.inputs
    patched.outputs = base.outputs

    def written(reference):
        return base.original.get(reference[1], reference[1]) if reference[0] == "base" else reference[1]

    def net_of(reference):
        return reference[1] if reference[0] == "base" else "eco:" + reference[1]

    for cell, master, connections, _ in cells_out:
        pins = {pin: net_of(reference) for pin, reference in connections.items()}
        patched.add(cell, master, pins, {pin: direction_of(cells, {}, master, pin) for pin in pins})
    for name, master, d_net, q_net in flops:
        patched.add(name, master, {"D": net_of(d_net), "QN": net_of(q_net)}, {"D": "input", "QN": "output"})
    for name, pin, reference in reconnects:
        master, pins = patched.instances[name]
        pins = dict(pins)
        pins[pin] = net_of(reference)
        patched.instances[name] = (master, pins)
    check_new = Simulator(new, cells, 2, held)
    check_patched = Simulator(patched, cells, 2, held)
    mismatches = []
    for name in sorted(new.instances):
        if is_register(new, cells, name):
            if check_new.value(new.instances[name][1]["D"]) != check_patched.value(patched.instances[name][1]["D"]):
                mismatches.append(name)
    if mismatches:
        sys.exit("patch: %d registers differ after patching, first %s" % (len(mismatches), mismatches[0]))

    with open(arguments.patch, "w") as stream:
        stream.write("# Generated by flow/eco/patch.py from %s\n" % os.path.basename(arguments.netlist))
        for reference in sorted({r[1] for r in new_net_names.values() if r[0] == "new"},
                                key=lambda text: int(text.split("_")[-1])):
            stream.write("eco_net %s\n" % reference)
        for cell, master, connections, _ in cells_out:
            pins = " ".join("%s {%s}" % (pin, written(reference)) for pin, reference in sorted(connections.items()))
            stream.write("eco_cell %s %s {%s}\n" % (cell, master, pins))
        for name, master, d_net, q_net in flops:
            stream.write("eco_flop {%s} %s {%s} {%s}\n" % (name, master, written(d_net), written(q_net)))
        for name, pin, reference in reconnects:
            stream.write("eco_reconnect {%s} %s {%s}\n" % (name, pin, written(reference)))

    with open(arguments.report, "w") as stream:
        stream.write("changed_registers %d\n" % len(changed))
        stream.write("added_registers   %d\n" % len(added))
        stream.write("added_gates       %d\n" % len(cells_out))
        stream.write("check_patterns    %d\n" % PATTERNS)
        stream.write("\n")
        for cell, master, _, source in cells_out:
            stream.write("%-14s %-24s %s\n" % (cell, master, source))
        for name in changed:
            stream.write("changed %s\n" % name)
        for name in added:
            stream.write("added   %s\n" % name)
    print("patch: %d changed and %d new registers, %d gates" % (len(changed), len(added), len(cells_out)))


main()
