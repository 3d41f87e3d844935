# ============================================================================
# power_sources.py
# Engine supply feed points on the M7 straps
# ============================================================================
#
# Run with: openroad -no_init -exit -python scripts/power_sources.py --database DB
#      or:  python3 scripts/power_sources.py --straps LIST
# Prints the [power] sources of signoff/srs_engine.toml.

import argparse
import math
import sys

PITCH_UM = 40.0
LAYER = "M7"
NETS = ("VDD", "VSS")


# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
# A strap is (net, x0, y0, x1, y1) in um, one shape of LAYER.
def read_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"error: {path} holds no block")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outline = tuple(value / scale for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    straps = []
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"error: no net {net_name} in {path}")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != LAYER:
                    continue
                straps.append((net_name, box.xMin() / scale, box.yMin() / scale,
                               box.xMax() / scale, box.yMax() / scale))
    return outline, straps


def read_list(path):
    outline = None
    straps = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                if fields[0] == "die" and len(fields) == 5:
                    outline = tuple(float(field) for field in fields[1:])
                elif fields[0] in NETS and len(fields) == 6:
                    if fields[1] == LAYER:
                        straps.append((fields[0], *(float(field) for field in fields[2:])))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"error: {path} line {number} not read: {line.strip()}")
    if outline is None:
        sys.exit(f"error: {path} gives no die line")
    return outline, straps


# ----------------------------------------------------------------------------
# Grid and feed points
# ----------------------------------------------------------------------------
# The grid is centred on the die, with as many rows and columns as keep
# every edge within half a pitch of the nearest one.
def grid(low, high):
    count = max(1, math.ceil((high - low) / PITCH_UM - 1e-9))
    first = low + ((high - low) - (count - 1) * PITCH_UM) / 2
    return [round(first + index * PITCH_UM, 3) for index in range(count)]


# A strap feeds a position when it runs past the position along its length
# and lies within half a pitch of it across. The point is placed on the
# strap's centre line.
def feed_point(straps, x, y):
    best = None
    for x0, y0, x1, y1 in straps:
        if y1 - y0 >= x1 - x0:
            if not y0 <= y <= y1:
                continue
            centre = (x0 + x1) / 2
            point = (round(centre, 3), y)
            distance = abs(centre - x)
        else:
            if not x0 <= x <= x1:
                continue
            centre = (y0 + y1) / 2
            point = (x, round(centre, 3))
            distance = abs(centre - y)
        if distance <= PITCH_UM / 2 and (best is None or distance < best[0]):
            best = (distance, point)
    return None if best is None else best[1]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="engine database")
    source.add_argument("--straps", help="strap list: 'die X0 Y0 X1 Y1' and 'NET LAYER X0 Y0 X1 Y1' in um")
    parser.add_argument("--output", help="file of the sources, default the standard output")
    arguments = parser.parse_args()

    name = arguments.database or arguments.straps
    outline, straps = read_database(name) if arguments.database else read_list(name)
    x_low, y_low, x_high, y_high = outline
    columns = grid(x_low, x_high)
    rows = grid(y_low, y_high)

    points = {}
    problems = []
    for net_name in NETS:
        own = [strap[1:] for strap in straps if strap[0] == net_name]
        if not own:
            problems.append(f"{net_name} has no {LAYER} strap")
        points[net_name] = []
        for y in rows:
            for x in columns:
                point = feed_point(own, x, y)
                if point is None:
                    problems.append(f"{net_name} has no {LAYER} strap within {PITCH_UM / 2:.0f} um "
                                    f"of ({x}, {y}) that reaches it")
                else:
                    points[net_name].append(point)
    counts = {net_name: len(set(points[net_name])) for net_name in NETS}
    if len(set(counts.values())) != 1:
        problems.append("the nets get different counts: " +
                        ", ".join(f"{net_name} {count}" for net_name, count in counts.items()))

    if problems:
        for problem in problems:
            print(f"error: {problem}", file=sys.stderr)
        print(f"FAIL power_sources ({len(problems)} problems on {name}, no sources written)",
              file=sys.stderr)
        sys.exit(1)

    lines = [f"# Written by scripts/power_sources.py: a {len(columns)} by {len(rows)} grid at a "
             f"{PITCH_UM:.0f} um pitch,",
             f"# centred on the die, each point on the nearest {LAYER} strap of its net."]
    for net_name in NETS:
        lines.append(f"sources.{net_name} = [")
        items = [f'["{LAYER}", {x}, {y}]' for x, y in points[net_name]]
        for start in range(0, len(items), 4):
            lines.append("    " + ", ".join(items[start:start + 4]) + ",")
        lines.append("]")
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    print(f"PASS power_sources ({', '.join(f'{net} {count}' for net, count in counts.items())} "
          f"points on {name})", file=sys.stderr)


main()
