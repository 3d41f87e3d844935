#!/usr/bin/env python3
# ============================================================================
# eco_displacement.py
# Cells added, moved and resized by an ECO
# ============================================================================

import argparse
import os
import re
import sys

FILLER = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def verdict(state, detail):
    print(f"CHECK {state} eco_displacement ({detail})")
    sys.exit(1 if state == "FAIL" else 0)


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def read_components(path):
    units = None
    text = []
    inside = False
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if units is None:
                match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                if match:
                    units = int(match.group(1))
            if stripped.startswith("COMPONENTS"):
                inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if inside:
                text.append(stripped)
    if units is None or not inside:
        raise ValueError(f"{path} has no UNITS or no COMPONENTS section")

    cells = {}
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        location = (int(place.group(2)), int(place.group(3))) if place else None
        cells[name.replace("\\", "")] = (master, location)
    return cells, units


# ----------------------------------------------------------------------------
# Comparison of one level
# ----------------------------------------------------------------------------
def compare(base_path, revision_path):
    base, units = read_components(base_path)
    revision, revision_units = read_components(revision_path)
    if revision_units != units:
        raise ValueError(f"{revision_path} has {revision_units} units a micron, the base {units}")

    figures = {"added": [], "removed": [], "moved": [], "resized": [],
               "fillers_removed": 0, "fillers_kept": 0, "fillers_added": 0}
    for name, (master, location) in revision.items():
        filler = bool(FILLER.match(master))
        if name not in base:
            if filler:
                figures["fillers_added"] += 1
            else:
                figures["added"].append(name)
            continue
        base_master, base_location = base[name]
        if filler:
            if base_master == master and base_location == location:
                figures["fillers_kept"] += 1
            else:
                figures["fillers_removed"] += 1
                figures["fillers_added"] += 1
            continue
        if base_master != master:
            figures["resized"].append(name)
        if base_location != location:
            if base_location is None or location is None:
                distance = float("inf")
            else:
                distance = (abs(location[0] - base_location[0]) +
                            abs(location[1] - base_location[1])) / units
            figures["moved"].append((name, distance))
    for name, (master, _) in base.items():
        if name not in revision:
            if FILLER.match(master):
                figures["fillers_removed"] += 1
            else:
                figures["removed"].append(name)
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tracker-base", required=True, help="DEF of the base tracker")
    parser.add_argument("--tracker", required=True, help="DEF of the revised tracker")
    parser.add_argument("--engine-base", help="DEF of the base engine")
    parser.add_argument("--engine", help="DEF of the revised engine")
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-moved", type=int, required=True)
    parser.add_argument("--max-move-um", type=float, required=True)
    parser.add_argument("--list", action="store_true", help="list every added, moved and resized cell")
    args = parser.parse_args()

    levels = [("srs_tracker", args.tracker_base, args.tracker, "--tracker"),
              ("srs_engine", args.engine_base, args.engine, "--engine")]
    results = {}
    absent = {}
    for level, base_path, revision_path, option in levels:
        missing = []
        for path, name in ((base_path, option + "-base"), (revision_path, option)):
            if not path:
                missing.append(f"{name} not given")
            elif not os.path.isfile(path):
                missing.append(f"{path} not found")
        if missing:
            if level == "srs_tracker":
                verdict("FAIL", f"tracker input missing: {missing[0]}")
            absent[level] = missing[0]
            continue
        try:
            results[level] = compare(base_path, revision_path)
        except (OSError, ValueError) as error:
            verdict("FAIL", f"{level}: {error}")

    # Table of the levels
    header = (f"{'level':<12} {'added':>6} {'removed':>8} {'moved':>6} {'resized':>8} "
              f"{'largest_um':>10}  {'largest_cell':<40} {'fill_removed':>12} "
              f"{'fill_kept':>9} {'fill_added':>10}")
    print(f"Limits over the tracker and the top together: {args.max_added} cells added, "
          f"{args.max_moved} cells moved, {args.max_move_um:.3f} um largest move")
    print(header)
    total = {"added": 0, "removed": 0, "moved": 0, "resized": 0}
    largest = (0.0, "-")
    for level, _, _, _ in levels:
        if level in absent:
            print(f"{level:<12} not measured: {absent[level]}, the engine-level revision "
                  f"has not been built")
            continue
        figures = results[level]
        moves = sorted(figures["moved"], key=lambda entry: -entry[1])
        level_largest = moves[0] if moves else ("-", 0.0)
        print(f"{level:<12} {len(figures['added']):>6} {len(figures['removed']):>8} "
              f"{len(figures['moved']):>6} {len(figures['resized']):>8} "
              f"{level_largest[1]:>10.3f}  {level_largest[0]:<40} {figures['fillers_removed']:>12} "
              f"{figures['fillers_kept']:>9} {figures['fillers_added']:>10}")
        for key in total:
            total[key] += len(figures[key])
        if moves and moves[0][1] > largest[0]:
            largest = (moves[0][1], f"{level}/{moves[0][0]}")
    scope = "tracker and top" if not absent else "tracker only"
    print(f"{'total':<12} {total['added']:>6} {total['removed']:>8} {total['moved']:>6} "
          f"{total['resized']:>8} {largest[0]:>10.3f}  {largest[1]:<40} ({scope})")

    if args.list:
        for level, figures in results.items():
            for kind in ("added", "removed", "resized"):
                for name in sorted(figures[kind]):
                    print(f"{kind:<8} {level}/{name}")
            for name, distance in sorted(figures["moved"], key=lambda entry: -entry[1]):
                print(f"moved    {level}/{name} {distance:.3f}")

    # Limits
    over = []
    if total["added"] > args.max_added:
        over.append(f"{total['added']} cells added, limit {args.max_added}")
    if total["moved"] > args.max_moved:
        over.append(f"{total['moved']} cells moved, limit {args.max_moved}")
    if largest[0] > args.max_move_um:
        over.append(f"{largest[1]} moved {largest[0]:.3f} um, limit {args.max_move_um:.3f}")
    if over:
        verdict("FAIL", "; ".join(over))
    if absent:
        verdict("PARTIAL", f"top not measured, figures of the tracker alone: "
                           f"{total['added']} added, {total['moved']} moved")
    verdict("PASS", f"{total['added']} added, {total['moved']} moved, "
                    f"largest move {largest[0]:.3f} um")


if __name__ == "__main__":
    main()
