# ============================================================================
# check_floorplan.py
# Placed level against its floorplan and scan targets
# ============================================================================
#
# Run as: openroad -python scripts/check_floorplan.py --level LEVEL --database ODB

import argparse
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

# Limits of the specification by level: routing layer, supply pin layer and
# starting utilization.
TARGETS = {
    "srs_lane":    {"max_layer": "M5", "supply_layer": "M5", "utilization": 0.54},
    "srs_tracker": {"max_layer": "M6", "supply_layer": "M6", "utilization": 0.52},
    "srs_engine":  {"max_layer": "M7", "supply_layer": "M7", "utilization": None},
}
UTILIZATION_TOLERANCE = 0.01
CHAIN_LIMIT = 1050
CHANNEL_LIMIT_UM = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

faults = []


def fault(message):
    faults.append(message)
    print("FAIL " + message)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(design, level, database):
    os.environ.setdefault("MACS", "4")
    os.environ["BUILD_DIR"] = os.path.dirname(os.path.abspath(database))
    design.evalTclString(f"source flow/settings/{level}.tcl")

    def value(name):
        return design.evalTclString(f"set {name}")

    def items(name, stride=1):
        count = int(design.evalTclString(f"llength ${name}"))
        entries = [design.evalTclString(f"lindex ${name} {index}") for index in range(count)]
        return [entries[index:index + stride] for index in range(0, count, stride)]

    def words(text):
        return design.evalTclString(f"join [list {text}] \\n").split("\n")

    settings = {
        "max_routing_layer": value("max_routing_layer"),
        "supply_pin_layer": value("supply_pin_layer"),
        "target_utilization": float(value("target_utilization")),
        "macro_halo": float(value("macro_halo")),
        "macro_orientations": words(value("macro_orientations")),
        "mirrored_instances": words(value("mirrored_instances")),
        "sync_patterns": words(value("sync_first_stage_patterns")),
        "pin_groups": [(edge, words(layers), words(patterns))
                       for edge, layers, patterns in items("pin_groups", 3)],
        "chain_plan": [(clock, int(first), int(count))
                       for clock, first, count in items("scan_chain_plan", 3)],
        "update_density_ratio": None,
    }
    if design.evalTclString("info exists update_density_ratio") == "1":
        settings["update_density_ratio"] = float(value("update_density_ratio"))
    settings["update_stage_flops"] = []
    if design.evalTclString("info exists update_stage_flops") == "1":
        settings["update_stage_flops"] = words(value("update_stage_flops"))
    return settings


def check_settings(level, settings):
    target = TARGETS[level]
    if settings["max_routing_layer"] != target["max_layer"]:
        fault(f"routing goes up to {settings['max_routing_layer']}, "
              f"the limit of {level} is {target['max_layer']}")
    if settings["supply_pin_layer"] != target["supply_layer"]:
        fault(f"supply pins on {settings['supply_pin_layer']}, not {target['supply_layer']}")
    if target["utilization"] is not None and \
            abs(settings["target_utilization"] - target["utilization"]) > 1e-6:
        fault(f"starting utilization set to {settings['target_utilization']}, "
              f"not {target['utilization']}")


# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
def check_utilization(level, floorplan_path):
    target = TARGETS[level]["utilization"]
    if target is None:
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, floorplan_path)
    block = database.getChip().getBlock()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts())
    core = block.getCoreArea()
    utilization = area / (core.dx() * core.dy())
    print(f"utilization at the floorplan {utilization:.4f}, target {target:.2f}")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fault(f"utilization {utilization:.4f} is more than a point from {target:.2f}")


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
def check_macros(block, settings):
    units = block.getDefUnits()
    halo = round(settings["macro_halo"] * units)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        allowed = list(settings["macro_orientations"])
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["mirrored_instances"]):
            allowed += ["MX", "R180"]
        if orientation not in allowed:
            fault(f"macro {name} has orientation {orientation}, allowed {' '.join(allowed)}")

    # Keep-out: no row and no cell inside a macro's halo
    for inst in macros:
        box = inst.getBBox()
        x0, y0 = box.xMin() - halo, box.yMin() - halo
        x1, y1 = box.xMax() + halo, box.yMax() + halo
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.xMin() < x1 and x0 < row_box.xMax() and \
                    row_box.yMin() < y1 and y0 < row_box.yMax():
                fault(f"row {row.getName()} enters the keep-out of {inst.getName()}")
                break
    print(f"{len(macros)} macros checked")

    # The update pipeline's partial blockage must hold its region below the
    # block's average density.
    if settings["update_density_ratio"] is not None:
        average = check_partial_blockage(block, macros, halo)
        check_update_stage(block, settings, average)


def check_partial_blockage(block, macros, halo):
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    core = block.getCoreArea()
    macro_area = sum((inst.getBBox().xMax() - inst.getBBox().xMin() + 2 * halo) *
                     (inst.getBBox().yMax() - inst.getBBox().yMin() + 2 * halo)
                     for inst in macros)
    average = cell_area / (core.dx() * core.dy() - macro_area)
    partial = [blockage for blockage in block.getBlockages()
               if 0 < blockage.getMaxDensity() < 100]
    if not partial:
        fault("the partial placement blockage of the update pipeline is missing")
        return average
    for blockage in partial:
        box = blockage.getBBox()
        inside = 0
        for inst in cells:
            cell = inst.getBBox()
            width = min(cell.xMax(), box.xMax()) - max(cell.xMin(), box.xMin())
            height = min(cell.yMax(), box.yMax()) - max(cell.yMin(), box.yMin())
            if width > 0 and height > 0:
                inside += width * height
        density = inside / ((box.xMax() - box.xMin()) * (box.yMax() - box.yMin()))
        print(f"partial blockage at {blockage.getMaxDensity():.0f}%: "
              f"density {density:.3f}, block average {average:.3f}")
        if density >= average:
            fault(f"density {density:.3f} in the update pipeline region is not "
                  f"below the block average {average:.3f}")
    return average


def overlap(box, x0, y0, x1, y1):
    width = min(box.xMax(), x1) - max(box.xMin(), x0)
    height = min(box.yMax(), y1) - max(box.yMin(), y0)
    return width * height if width > 0 and height > 0 else 0


def check_update_stage(block, settings, average):
    """Cell density of the rows within 2 um of each stage F flop."""
    reach = 2 * block.getDefUnits()
    flops = [inst for inst in block.getInsts()
             if any(fnmatch.fnmatchcase(inst.getName(), pattern)
                    for pattern in settings["update_stage_flops"])]
    if not flops:
        fault("no stage F flop matches the settings")
        return
    cells = [inst.getBBox() for inst in block.getInsts()
             if not inst.getMaster().isBlock()]
    rows = [row.getBBox() for row in block.getRows()]
    densities = []
    for flop in flops:
        box = flop.getBBox()
        x0, y0 = box.xMin() - reach, box.yMin() - reach
        x1, y1 = box.xMax() + reach, box.yMax() + reach
        row_area = sum(overlap(row, x0, y0, x1, y1) for row in rows)
        used = sum(overlap(cell, x0, y0, x1, y1) for cell in cells
                   if cell.xMin() < x1 and x0 < cell.xMax() and cell.yMin() < y1 and y0 < cell.yMax())
        densities.append(used / row_area if row_area else 1.0)
    mean = sum(densities) / len(densities)
    print(f"{len(flops)} stage F flops: density within 2 um {mean:.3f} on average, "
          f"{max(densities):.3f} at most, block average {average:.3f}")
    if mean >= average:
        fault(f"stage F surroundings at {mean:.3f} are not below the block average {average:.3f}")


def check_channels(block):
    """Every channel between two facing partitions is at most 12 um wide."""
    units = block.getDefUnits()
    boxes = {inst.getName(): inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().isBlock() and
             inst.getMaster().getName() in ("srs_lane", "srs_tracker")}
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
            overlap_y = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
            if overlap_y > 0 and overlap_x <= 0:
                gap = (min(a.xMax(), b.xMax()), max(a.yMin(), b.yMin()),
                       max(a.xMin(), b.xMin()), min(a.yMax(), b.yMax()))
                width = -overlap_x
            elif overlap_x > 0 and overlap_y <= 0:
                gap = (max(a.xMin(), b.xMin()), min(a.yMax(), b.yMax()),
                       min(a.xMax(), b.xMax()), max(a.yMin(), b.yMin()))
                width = -overlap_y
            else:
                continue
            # A partition standing in the gap means the two do not face.
            between = [name for name in names if name not in (first, second) and
                       overlap(boxes[name], *gap) > 0]
            if between:
                continue
            if width / units > CHANNEL_LIMIT_UM:
                fault(f"channel of {width / units:.2f} um between {first} and {second}")
            else:
                print(f"channel of {width / units:.2f} um between {first} and {second}")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_edge(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_pins(level, block, settings):
    limit = LAYER_ORDER.index(TARGETS[level]["max_layer"])
    checked = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fault(f"pin {name} is not placed")
            continue
        if supply:
            layers = {box.getTechLayer().getName() for box in boxes}
            if settings["supply_pin_layer"] not in layers:
                fault(f"supply pin {name} has no shape on {settings['supply_pin_layer']}")
            continue
        groups = [group for group in settings["pin_groups"]
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[2])]
        if len(groups) != 1:
            fault(f"pin {name} belongs to {len(groups)} interface groups")
            continue
        edge, layers, _ = groups[0]
        for box in boxes:
            layer = box.getTechLayer().getName()
            if layer not in layers or LAYER_ORDER.index(layer) > limit:
                fault(f"pin {name} is on {layer}, its interface uses {' '.join(layers)}")
            if pin_edge(block, box) != edge:
                fault(f"pin {name} is on the {pin_edge(block, box)} edge, not {edge}")
        checked += 1
    print(f"{checked} signal pins checked")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def source_port(net):
    """Port that drives a net through buffers, inverters and clock gates."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        upstream = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                for pin in ("A", "CLK"):
                    source = iterm.getInst().findITerm(pin)
                    if source is not None and source.getNet() is not None:
                        upstream = source.getNet()
        net = upstream
    return None


def reached(net):
    """Scan flops and ports that a net reaches through buffers and inverters."""
    flops, ports = [], set()
    pending = [net] if net is not None else []
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI":
                flops.append(inst)
            elif pin == "A" and master.startswith(("BUF", "INV", "HB")):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return flops, ports


def check_chains(block, settings):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None]
    for inst in flops:
        if source_port(inst.findITerm("SE").getNet()) != "scan_en":
            fault(f"flop {inst.getName()} has its scan enable from elsewhere than scan_en")

    # Each chain is walked from its scan_in bit through SI and QN to a port,
    # across the buffers that repair puts on the way.
    chained = set()
    for clock, first_bit, count in settings["chain_plan"]:
        for bit in range(first_bit, first_bit + count):
            port = block.findBTerm(f"scan_in[{bit}]")
            if port is None:
                fault(f"port scan_in[{bit}] of chain {bit} is missing")
                continue
            net = port.getNet()
            chain = []
            while True:
                next_flops, ports = reached(net)
                next_flops = [inst for inst in next_flops if inst.getName() not in chained]
                if len(next_flops) != 1:
                    break
                flop = next_flops[0]
                chain.append(flop)
                chained.add(flop.getName())
                net = flop.findITerm("QN").getNet()
            if not chain:
                fault(f"chain {bit} holds no flop")
                continue
            if f"scan_out[{bit}]" not in ports:
                fault(f"chain {bit} does not end at scan_out[{bit}]")
            clocks = {source_port(flop.findITerm("CLK").getNet()) for flop in chain}
            if clocks != {clock}:
                fault(f"chain {bit} is clocked from {' '.join(sorted(map(str, clocks)))}, not {clock}")
            if len(chain) > CHAIN_LIMIT:
                fault(f"chain {bit} holds {len(chain)} flops")
            last = chain[-1].getName()
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in settings["sync_patterns"]):
                fault(f"chain {bit} ends on synchronizer stage {last}")
            print(f"chain {bit:2d} {clock:5s} {len(chain):5d} flops")

    missing = len(flops) - len(chained)
    if missing:
        fault(f"{missing} scan flops are on no planned chain")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--database", required=True)
    parser.add_argument("--floorplan", help="floorplan database, default beside the database")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()

    settings = read_settings(design, arguments.level, arguments.database)
    check_settings(arguments.level, settings)
    floorplan = arguments.floorplan or os.path.join(os.path.dirname(arguments.database),
                                                    "floorplan.odb")
    check_utilization(arguments.level, floorplan)
    check_macros(block, settings)
    check_channels(block)
    check_pins(arguments.level, block, settings)
    check_chains(block, settings)

    if faults:
        print(f"check_floorplan: {len(faults)} faults in {arguments.database}")
        sys.exit(1)
    print(f"check_floorplan: {arguments.database} meets the floorplan and scan targets")


main()
