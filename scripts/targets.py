# ============================================================================
# targets.py
# Floorplan and implementation targets outside sign-off
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("srs_lane", "srs_tracker", "srs_engine")
STAGES = ("final", "route", "place", "global_place", "pdn", "floorplan")
CHECKS = ("slvt", "utilization", "layers", "channels", "outline", "port_clock", "ir")
ENGINE_CHECKS = ("channels", "outline", "port_clock", "ir")

SLVT_LIMIT = 0.25
UTILIZATION = {"srs_lane": 0.54, "srs_tracker": 0.52}
UTILIZATION_TOLERANCE = 0.01
TOP_LAYER = {"srs_lane": "M5", "srs_tracker": "M6", "srs_engine": "M7"}
CHANNEL_LIMIT_UM = 12.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
PARTITIONS = ("srs_lane", "srs_tracker")
PARTITION_INSTANCES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_tracker")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# Static drop shares of the engine's 3% from its M7 straps to a cell. A
# partition's drop adds to the drop of the top's grid that feeds it.
IR_SHARE_PCT = {"srs_lane": 1.0, "srs_tracker": 1.0, "srs_engine": 2.0}
IR_ENGINE_PCT = 3.0

# Fillers and decaps are spacers and are not cells of the design.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_ANTENNACELL")

results = []
unchecked = []


def record(check, passed, detail, source):
    results.append((check, passed))
    word = "PASS" if passed else "FAIL"
    print(f"{check:<12} {word:<5} {detail:<58} {os.path.relpath(source, ROOT)}")


def note(text):
    print(f"note: {text}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_database(path):
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return None
    return chip.getBlock()


def read_def(path, lefs):
    if not os.path.isfile(path) or not all(os.path.isfile(lef) for lef in lefs):
        return None
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), path)
    if chip is None:
        return None
    return chip.getBlock()


def latest_stage(level):
    for stage in STAGES:
        path = os.path.join(ROOT, "build", level, stage + ".odb")
        if os.path.isfile(path):
            return path
    return None


def read_setting(level, name):
    path = os.path.join(ROOT, "flow", "settings", level + ".tcl")
    if not os.path.isfile(path):
        return None, path
    with open(path) as settings:
        for line in settings:
            match = re.match(rf"^\s*set\s+{name}\s+(\S+)\s*$", line)
            if match:
                return match.group(1), path
    return None, path


def micrometres(block, value):
    return value / block.getDefUnits()


def layer_level(block, name):
    layer = block.getDataBase().getTech().findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        return None
    return layer.getRoutingLevel()


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def check_slvt(block, source):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in PHYSICAL_ONLY:
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        record("slvt", False, "no standard cell found", source)
        return
    share = slvt / cells
    record("slvt", share <= SLVT_LIMIT,
           f"{slvt} of {cells} cells, {100 * share:.1f}% (at most {100 * SLVT_LIMIT:.0f}%)",
           source)


# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
def check_utilization(level, block, source, final=None):
    if block is None:
        record("utilization", False, "floorplan database missing or unreadable", source)
        return
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        area += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        record("utilization", False, "core area is empty", source)
        return
    utilization = area / core_area
    target = UTILIZATION[level]
    if final is not None and final.getCoreArea().dx() * final.getCoreArea().dy() > 0:
        final_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                         for inst in final.getInsts()
                         if inst.getMaster().getType() not in PHYSICAL_ONLY)
        final_core = final.getCoreArea().dx() * final.getCoreArea().dy()
        note(f"the judged database fills {100 * final_area / final_core:.2f}% of its core, "
             f"which the starting target does not bound")
    record("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.2f}% of the core "
           f"(target {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f})",
           source)


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# A placed database holds no signal wire, so only the layer settings of the
# flow and of the database are judged until the level is routed.
def check_layers(level, block, source, expect_wires):
    limit_name = TOP_LAYER[level]
    limit = layer_level(block, limit_name)
    if limit is None:
        record("layers", False, f"layer {limit_name} not in the technology", source)
        return

    setting, settings_path = read_setting(level, "max_routing_layer")
    if setting is None:
        record("layers", False, "max_routing_layer not found in the settings", settings_path)
    else:
        setting_level = layer_level(block, setting)
        record("layers", setting_level is not None and setting_level <= limit,
               f"flow setting max_routing_layer {setting} (at most {limit_name})",
               settings_path)

    stored = block.getMaxRoutingLayer()
    if stored > 0:
        record("layers", stored <= limit,
               f"database signal routing up to level {stored} (at most {limit})", source)
    else:
        note("the database holds no routing layer setting")

    routed = 0
    highest = 0
    offenders = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        top = 0
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                continue
            layer = decoder.getLayer()
            if layer is not None:
                top = max(top, layer.getRoutingLevel())
        highest = max(highest, top)
        if top > limit:
            offenders.append(net.getName())
    if routed == 0:
        if expect_wires:
            record("layers", False, "routed stage holds no signal wire", source)
        else:
            note(f"{os.path.relpath(source, ROOT)} holds no signal wire, so wire layers were not checked")
            unchecked.append("wire layers before routing")
        return
    for name in offenders[:10]:
        print(f"    above {limit_name}: {name}")
    record("layers", not offenders,
           f"{len(offenders)} of {routed} routed nets above {limit_name}, highest level {highest}",
           source)


# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# The channel of a partition side is the gap to the nearest partition that
# faces that side, over an overlapping span.
def check_channels(block, source):
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() in PARTITIONS:
            if not inst.isPlaced():
                record("channels", False, f"{inst.getName()} is not placed", source)
                return
            box = inst.getBBox()
            boxes.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    found = {master: sum(1 for inst in block.getInsts() if inst.getMaster().getName() == master)
             for master in PARTITIONS}
    if found["srs_lane"] != 4 or found["srs_tracker"] != 1:
        record("channels", False,
               f"{found['srs_lane']} lanes and {found['srs_tracker']} trackers found, 4 and 1 expected",
               source)
        return

    channels = {}
    for name, x0, y0, x1, y1 in boxes:
        for other, u0, v0, u1, v1 in boxes:
            if other == name:
                continue
            if min(y1, v1) > max(y0, v0) and u0 >= x1:
                gap = u0 - x1
                key = (name, other, "east")
            elif min(x1, u1) > max(x0, u0) and v0 >= y1:
                gap = v0 - y1
                key = (name, other, "north")
            elif min(y1, v1) > max(y0, v0) and min(x1, u1) > max(x0, u0):
                record("channels", False, f"{name} overlaps {other}", source)
                return
            else:
                continue
            side = (name, key[2])
            if side not in channels or gap < channels[side][1]:
                channels[side] = (other, gap)

    if not channels:
        record("channels", False, "no two partitions face each other", source)
        return
    widest = 0.0
    for (name, side), (other, gap) in sorted(channels.items()):
        width = micrometres(block, gap)
        widest = max(widest, width)
        print(f"    {name:<10} {side:<6} {other:<10} {width:8.3f} um")
    record("channels", widest <= CHANNEL_LIMIT_UM,
           f"{len(channels)} channels, widest {widest:.3f} um (at most {CHANNEL_LIMIT_UM:.0f} um)",
           source)


# ----------------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------------
def check_outline(block, source):
    die = block.getDieArea()
    width = micrometres(block, die.dx())
    height = micrometres(block, die.dy())
    if height == 0:
        record("outline", False, "die area is empty", source)
        return
    ratio = width / height
    record("outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
           f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f} (3:2 within "
           f"{100 * ASPECT_TOLERANCE:.0f}%)", source)


# ----------------------------------------------------------------------------
# Clock arrival at port registers across levels
# ----------------------------------------------------------------------------
# The flat timing report pairs each register next to a partition port with
# the register across the boundary that it talks to. A report timed
# without parasitics is an estimate and is not read.
ARRIVAL_TITLE = "Clock arrival at port registers"


def read_port_clock(path):
    rows = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if len(lines) < 2 or not lines[1].startswith("Inputs: "):
        return None, "no inputs line"
    inputs, _, parasitics = lines[1][len("Inputs: "):].rpartition(", parasitics: ")
    if parasitics != "joined":
        return None, "timed without parasitics"
    if os.path.basename(inputs.rstrip("/")) != "build":
        return None, f"timed on the netlists in {inputs}"
    for level in LEVELS:
        for name in ("final.v", "final.spef"):
            final = os.path.join(ROOT, "build", level, name)
            if os.path.isfile(final) and os.path.getmtime(final) > os.path.getmtime(path):
                return None, f"build/{level}/{name} is newer than the report"
    if not any(line.startswith("CHECK ") for line in lines):
        return None, "flat timing did not finish"
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith(ARRIVAL_TITLE))
    except StopIteration:
        return None, "no port register table"
    for line in lines[start + 2:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 10:
            return None, f"unreadable row: {line.strip()}"
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            return None, f"unreadable row: {line.strip()}"
        rows[fields[0]] = {"pairs": int(fields[1]), "inside": values[0:3],
                           "outside": values[3:6], "skew": values[6:8]}
    return rows, None


def check_port_clock(flat_dir, skew_limit):
    for mode, corner in [(mode, corner) for mode in MODES for corner in CORNERS]:
        run = f"{mode} {corner}"
        path = os.path.join(flat_dir, f"{mode}_{corner}.rpt")
        if not os.path.isfile(path):
            record("port_clock", False, f"no flat timing report of {run}", path)
            continue
        rows, problem = read_port_clock(path)
        if rows is None:
            record("port_clock", False, f"{run} report not read: {problem}", path)
            continue
        absent = [name for name in PARTITION_INSTANCES if name not in rows or rows[name]["pairs"] == 0]
        if absent:
            record("port_clock", False, f"{run}: no register pair across {', '.join(absent)}", path)
            continue
        print(f"    {run:<10} {'partition':<10} {'pairs':>6} {'port regs mean':>15} "
              f"{'other side mean':>16} {'difference':>11} {'pair skew':>18}")
        worst = 0.0
        for name in PARTITION_INSTANCES:
            row = rows[name]
            difference = row["outside"][1] - row["inside"][1]
            low, high = row["skew"]
            worst = max(worst, abs(low), abs(high))
            print(f"    {run:<10} {name:<10} {row['pairs']:>6} {row['inside'][1]:>12.1f} ps "
                  f"{row['outside'][1]:>13.1f} ps {difference:>8.1f} ps "
                  f"{low:>7.1f} to {high:>6.1f} ps")
        if skew_limit is None:
            note(f"{run}: worst skew between port registers across levels {worst:.1f} ps; "
                 f"no limit was given, so it was not judged")
            unchecked.append(f"port register skew in {run} (no limit given)")
        else:
            record("port_clock", worst <= skew_limit,
                   f"{run}: worst skew across levels {worst:.1f} ps (at most {skew_limit:g} ps)",
                   path)


# ----------------------------------------------------------------------------
# Static IR drop over the levels
# ----------------------------------------------------------------------------
# Each level's own drop against its share is sign-off's ir check. Judged
# here is the sum along the supply path, the top's drop and the worst
# partition's, which no single sign-off run sees.
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_ir_drop(level, folder, database_dir):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, f"no sign-off report {os.path.relpath(path, ROOT)}"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, f"{os.path.relpath(path, ROOT)} unreadable: {error}"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        return None, f"no ir_drop_pct in {os.path.relpath(path, ROOT)}"
    database = f"build/{level}/final.odb"
    recorded = report.get("inputs", {}).get(database)
    current = os.path.join(database_dir, level, "final.odb")
    if recorded is None:
        return None, f"{os.path.relpath(path, ROOT)} names no {database}"
    if not os.path.isfile(current) or file_digest(current) != recorded:
        return None, f"{os.path.relpath(path, ROOT)} was run on another {database}"
    return float(figure), None


def check_ir(folders, database_dir):
    drops = {}
    for level in LEVELS:
        drop, problem = read_ir_drop(level, folders[level], database_dir)
        source = os.path.join(folders[level], "report.json")
        if problem:
            record("ir", False, problem, source)
            continue
        drops[level] = drop
        print(f"    {level:<12} {drop:5.2f}% of the supply, share {IR_SHARE_PCT[level]:.1f}%")
    if len(drops) < 3:
        return
    partition = max(PARTITIONS, key=lambda level: drops[level])
    total = drops["srs_engine"] + drops[partition]
    record("ir", total <= IR_ENGINE_PCT,
           f"top {drops['srs_engine']:.2f}% and {partition} {drops[partition]:.2f}%, "
           f"{total:.2f}% (at most {IR_ENGINE_PCT:.0f}%)",
           os.path.join(folders["srs_engine"], "report.json"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--database", help="judged database, default the latest stage")
    parser.add_argument("--floorplan", help="floorplan database, default build/LEVEL/floorplan.odb")
    parser.add_argument("--def", dest="def_file", help="judged DEF instead of a database")
    parser.add_argument("--lef", action="append", default=[], help="LEF read with --def")
    parser.add_argument("--only", help="comma-separated subset of " + ",".join(CHECKS))
    parser.add_argument("--flat-reports", default=os.path.join(ROOT, "build", "checks", "flat_timing"),
                        help="folder of the flat timing reports MODE_CORNER.rpt")
    parser.add_argument("--signoff-reports", default=os.path.join(ROOT, "build", "signoff"),
                        help="folder of the sign-off runs LEVEL/report.json")
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off run of a level made with --out, default SIGNOFF_REPORTS/LEVEL")
    parser.add_argument("--final-databases", default=os.path.join(ROOT, "build"),
                        help="folder of LEVEL/final.odb that the sign-off runs must name")
    parser.add_argument("--port-skew-limit-ps", type=float,
                        help="limit on the skew between port registers across levels")
    args = parser.parse_args()

    level = args.level
    selected = CHECKS if args.only is None else tuple(args.only.split(","))
    if any(check not in CHECKS for check in selected):
        parser.error(f"--only takes {','.join(CHECKS)}")

    if args.def_file:
        source = os.path.abspath(args.def_file)
        block = read_def(source, [os.path.expandvars(lef) for lef in args.lef])
    else:
        source = os.path.abspath(args.database) if args.database else latest_stage(level)
        if source is None:
            print(f"CHECK FAIL targets {level} (no database of any stage in build/{level})")
            sys.exit(1)
        block = read_database(source)
    if block is None:
        print(f"CHECK FAIL targets {level} (cannot read {os.path.relpath(source, ROOT)})")
        sys.exit(1)
    print(f"read: {os.path.relpath(source, ROOT)}, block {block.getName()}")

    stage = os.path.splitext(os.path.basename(source))[0]
    if "slvt" in selected:
        check_slvt(block, source)
    if "utilization" in selected:
        floorplan = os.path.abspath(args.floorplan) if args.floorplan else \
            os.path.join(ROOT, "build", level, "floorplan.odb")
        if level in UTILIZATION:
            check_utilization(level, read_database(floorplan), floorplan, block)
    if "layers" in selected:
        check_layers(level, block, source, stage in ("final", "route"))
    if level == "srs_engine" and "channels" in selected:
        check_channels(block, source)
    if level == "srs_engine" and "outline" in selected:
        check_outline(block, source)

    # Flat timing and sign-off reports exist only for final databases.
    late_items = [check for check in ("port_clock", "ir") if check in selected]
    if level == "srs_engine" and stage != "final" and args.only is None:
        for check in late_items:
            note(f"{check} is judged on the final database only")
            unchecked.append(f"{check} before the final database")
        late_items = []
    if level == "srs_engine" and "port_clock" in late_items:
        check_port_clock(os.path.abspath(args.flat_reports), args.port_skew_limit_ps)
    if level == "srs_engine" and "ir" in late_items:
        folders = {name: os.path.join(os.path.abspath(args.signoff_reports), name) for name in LEVELS}
        for entry in args.signoff_run:
            name, _, folder = entry.partition("=")
            if name not in LEVELS or not folder:
                parser.error("--signoff-run takes LEVEL=FOLDER")
            folders[name] = os.path.abspath(folder)
        check_ir(folders, os.path.abspath(args.final_databases))

    applicable = [check for check in CHECKS
                  if not (check == "utilization" and level not in UTILIZATION)
                  and not (check in ENGINE_CHECKS and level != "srs_engine")]
    failed = [check for check, passed in results if not passed]
    left_out = [check for check in applicable if check not in selected]
    if failed:
        print(f"CHECK FAIL targets {level} ({', '.join(dict.fromkeys(failed))} failed)")
        sys.exit(1)
    if not results:
        print(f"CHECK FAIL targets {level} (nothing was judged)")
        sys.exit(1)
    if left_out:
        print(f"CHECK PARTIAL targets {level} (not run: {', '.join(left_out)})")
        sys.exit(0)
    detail = f"{len(results)} items"
    if unchecked:
        detail += ", not checked: " + ", ".join(unchecked)
    print(f"CHECK PASS targets {level} ({detail})")


if __name__ == "__main__":
    main()
