#!/usr/bin/env python3
# ============================================================================
# make_eco_displacement.py
# Base and revised DEF pair for the displacement report
# ============================================================================

import argparse
import os

UNITS = 1000
ROW_UM = 0.27
SITE_UM = 0.054
FAULTS = ("none", "far_move", "too_many_added", "half_added", "too_many_moved", "missing_section")


def component(name, master, x_um, y_um):
    return (f"    - {name} {master} + PLACED ( {round(x_um * UNITS)} "
            f"{round(y_um * UNITS)} ) N ;")


def design(components, with_section=True):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN srs_tracker ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             "DIEAREA ( 0 0 ) ( 20000 20000 ) ;"]
    if with_section:
        lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="folder for base.def and revision.def")
    parser.add_argument("--fault", choices=FAULTS, default="none")
    args = parser.parse_args()

    # Base: 400 gates in 20 rows with a filler after each
    base = []
    cells = []
    for index in range(400):
        row, column = divmod(index, 20)
        x_um = column * 40 * SITE_UM
        y_um = row * ROW_UM
        cells.append((f"g{index}", "NAND2xp5_ASAP7_75t_R", x_um, y_um))
        base.append(component(f"FILLER_{row}_{column}", "FILLER_ASAP7_75t_R",
                              x_um + 10 * SITE_UM, y_um))
    base += [component(*cell) for cell in cells]

    # Revision: three new gates over three fillers, one gate resized, and
    # one moved by two sites
    revision = [line for line in base if not any(f" FILLER_0_{column} " in line for column in range(3))]
    revision = [line for line in revision if " g5 " not in line and " g7 " not in line]
    for column in range(3):
        revision.append(component(f"eco_cell_{column}", "AO32x1_ASAP7_75t_R",
                                  column * 40 * SITE_UM + 10 * SITE_UM, 0.0))
    revision.append(component("g5", "NAND2x1_ASAP7_75t_R", 5 * 40 * SITE_UM, 0.0))
    revision.append(component("g7", "NAND2xp5_ASAP7_75t_R", 7 * 40 * SITE_UM + 2 * SITE_UM, 0.0))

    if args.fault == "far_move":
        revision = [line for line in revision if " g9 " not in line]
        revision.append(component("g9", "NAND2xp5_ASAP7_75t_R", 9 * 40 * SITE_UM, 8 * ROW_UM))
    elif args.fault in ("too_many_added", "half_added"):
        for index in range(148 if args.fault == "too_many_added" else 74):
            revision.append(component(f"eco_hold_{index}", "BUFx2_ASAP7_75t_R",
                                      (index % 20) * 40 * SITE_UM + 20 * SITE_UM,
                                      (index // 20) * ROW_UM))
    elif args.fault == "too_many_moved":
        moved = {f" g{index} " for index in range(100, 400)}
        revision = [line for line in revision if not any(name in line for name in moved)]
        for index in range(100, 400):
            row, column = divmod(index, 20)
            revision.append(component(f"g{index}", "NAND2xp5_ASAP7_75t_R",
                                      column * 40 * SITE_UM + SITE_UM, row * ROW_UM))

    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "base.def"), "w") as stream:
        stream.write(design(base))
    with open(os.path.join(args.output, "revision.def"), "w") as stream:
        stream.write(design(revision, args.fault != "missing_section"))


if __name__ == "__main__":
    main()
