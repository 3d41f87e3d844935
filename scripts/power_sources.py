# ============================================================================
# power_sources.py
# Engine supply feed points on the M7 straps
# ============================================================================
#
# Run with: openroad -python scripts/power_sources.py --database DB
# Prints the [power] sources of signoff/srs_engine.toml.

import argparse
import sys

import odb

PITCH_UM = 40.0
LAYER = "M7"


def strap_centres(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"error: no net {net_name}")
    scale = block.getDbUnitsPerMicron()
    centres = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            x = (box.xMin() + box.xMax()) / 2 / scale
            centres.append((x, box.yMin() / scale, box.yMax() / scale))
    if not centres:
        sys.exit(f"error: net {net_name} has no {LAYER} straps")
    return sorted(centres)


def feed_points(centres, die_width, die_height):
    points = []
    x_target = PITCH_UM / 2
    while x_target < die_width:
        x, y_low, y_high = min(centres, key=lambda strap: abs(strap[0] - x_target))
        y_target = PITCH_UM / 2
        while y_target < die_height:
            if y_low <= y_target <= y_high:
                points.append((round(x, 3), round(y_target, 3)))
            y_target += PITCH_UM
        x_target += PITCH_UM
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    die_width = die.xMax() / scale
    die_height = die.yMax() / scale

    print(f"# Written by scripts/power_sources.py: one feed point every {PITCH_UM:.0f} um")
    print(f"# on the nearest {LAYER} strap of each supply net.")
    for net_name in ("VDD", "VSS"):
        points = feed_points(strap_centres(block, net_name), die_width, die_height)
        items = ", ".join(f'["{LAYER}", {x}, {y}]' for x, y in points)
        print(f"sources.{net_name} = [{items}]")


main()
