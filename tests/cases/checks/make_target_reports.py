#!/usr/bin/env python3
# ============================================================================
# make_target_reports.py
# Flat timing and sign-off reports for the targets check
# ============================================================================

import argparse
import hashlib
import json
import os

PARTITIONS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_tracker")
LEVELS = ("srs_lane", "srs_tracker", "srs_engine")
FAULTS = ("none", "estimate", "skew", "ir_sum", "other_run")

# Drop of each level in percent of the supply
DROPS = {"srs_lane": 0.8, "srs_tracker": 0.7, "srs_engine": 1.6}
DROPS_OVER = {"srs_lane": 0.9, "srs_tracker": 0.8, "srs_engine": 2.2}


def flat_report(path, mode, corner, fault):
    parasitics = "none" if fault == "estimate" else "joined"
    lines = [f"Flat timing of srs_engine, mode {mode}, corner {corner}",
             f"Inputs: build, parasitics: {parasitics}",
             f"Constraints: constraints/srs_engine_{mode}.sdc", "",
             "Clock arrival at port registers, rising edge, mean of early and late (ps)",
             "  partition   pairs  partition min/mean/max      other side min/mean/max     skew min/max"]
    for index, name in enumerate(PARTITIONS):
        inside = 380.0 + index
        outside = inside - 4.0
        low, high = -12.0, 9.0
        if fault == "skew" and name == "u_lane2":
            outside = inside - 40.0
            low, high = -45.0, 6.0
        lines.append(f"  {name:<10} {120 + index:6d}  {inside - 6:8.1f} {inside:8.1f} {inside + 6:8.1f}"
                     f"  {outside - 8:8.1f} {outside:8.1f} {outside + 8:8.1f}  {low:7.1f} {high:8.1f}")
    lines += ["", f"CHECK PASS flat_timing {mode} {corner} (setup clk +3.0 ps)"]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def signoff_report(path, level, database, fault):
    drop = (DROPS_OVER if fault == "ir_sum" else DROPS)[level]
    with open(database, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if fault == "other_run" and level == "srs_tracker":
        digest = hashlib.sha256(b"an earlier database").hexdigest()
    report = {"name": level, "top": level, "verdict": "PASS",
              "figures": {"ir_drop_pct": drop, "ir_drop_mv": round(7.0 * drop, 2)},
              "inputs": {f"build/{level}/final.odb": digest}}
    with open(path, "w") as stream:
        json.dump(report, stream, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", default="none", choices=FAULTS)
    args = parser.parse_args()

    flat = os.path.join(args.output, "flat_timing")
    os.makedirs(flat, exist_ok=True)
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            flat_report(os.path.join(flat, f"{mode}_{corner}.rpt"), mode, corner, args.fault)

    # Stand-ins for the final databases, so that the reports can name them
    for level in LEVELS:
        folder = os.path.join(args.output, "databases", level)
        os.makedirs(folder, exist_ok=True)
        database = os.path.join(folder, "final.odb")
        with open(database, "wb") as stream:
            stream.write(f"{level} final database stand-in\n".encode())
        folder = os.path.join(args.output, "signoff", level)
        os.makedirs(folder, exist_ok=True)
        signoff_report(os.path.join(folder, "report.json"), level, database, args.fault)
    print(f"{args.fault}: {args.output}")


if __name__ == "__main__":
    main()
