#!/usr/bin/env python3
# ============================================================================
# make_partition_def.py
# Small placed engine DEF for the targets check
# ============================================================================

import argparse
import os

LANE_UM = (120.0, 96.0)
TRACKER_UM = (68.0, 147.0)
DIE_UM = (336.0, 224.0)
UNITS = 1000

LEF = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO srs_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {lane_width} BY {lane_height} ;
END srs_lane

MACRO srs_tracker
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {tracker_width} BY {tracker_height} ;
END srs_tracker

END LIBRARY
"""


def units(value):
    return int(round(value * UNITS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="DEF to write, the LEF goes beside it")
    parser.add_argument("--row-channel-um", type=float, default=10.0)
    parser.add_argument("--wire-layer", help="route one net on this layer")
    args = parser.parse_args()

    # Partitions
    column_channel = 10.0
    west = 4.0
    south = 10.0
    lane_width, lane_height = LANE_UM
    east = west + lane_width + column_channel
    north = south + lane_height + args.row_channel_um
    placements = [
        ("u_lane0", "srs_lane", west, south, "N"),
        ("u_lane1", "srs_lane", east, south, "N"),
        ("u_lane2", "srs_lane", west, north, "FS"),
        ("u_lane3", "srs_lane", east, north, "FS"),
        ("u_tracker", "srs_tracker", east + lane_width + column_channel, 5.0, "N"),
    ]

    # Standard cells of the top's own region
    for index in range(4):
        placements.append((f"u_buffer{index}", "BUFx2_ASAP7_75t_R", 270.0 + index, 200.0, "N"))

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN srs_engine ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {units(DIE_UM[0])} {units(DIE_UM[1])} ) ;",
        f"COMPONENTS {len(placements)} ;",
    ]
    for name, master, x, y, orientation in placements:
        lines.append(f"  - {name} {master} + PLACED ( {units(x)} {units(y)} ) {orientation} ;")
    lines.append("END COMPONENTS")

    lines.append("NETS 1 ;")
    route = ""
    if args.wire_layer:
        route = (f" + ROUTED {args.wire_layer} ( {units(270.1)} {units(200.1)} ) "
                 f"( {units(271.1)} * )")
    lines.append(f"  - buffer_link ( u_buffer0 Y ) ( u_buffer1 A ){route} ;")
    lines += ["END NETS", "END DESIGN"]

    folder = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(folder, exist_ok=True)
    with open(args.output, "w") as design:
        design.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "partitions.lef"), "w") as library:
        library.write(LEF.format(lane_width=lane_width, lane_height=lane_height,
                                 tracker_width=TRACKER_UM[0], tracker_height=TRACKER_UM[1]))


if __name__ == "__main__":
    main()
