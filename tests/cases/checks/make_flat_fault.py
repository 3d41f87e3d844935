#!/usr/bin/env python3
# ============================================================================
# make_flat_fault.py
# Flat timing inputs with one fault
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
LEVELS = ("srs_lane", "srs_tracker", "srs_engine")
MODES = ("func", "shift")
FAULTS = ("missing_spef", "unlinked_module", "dropped_nets", "unknown_net", "missing_shift_sdc",
          "shift_hold", "lane_clock_delay")


def link_unchanged(source, output):
    for level in LEVELS:
        os.makedirs(os.path.join(output, level), exist_ok=True)
        for name in ("final.v", "final.spef"):
            original = os.path.abspath(os.path.join(source, level, name))
            copy = os.path.join(output, level, name)
            if os.path.lexists(copy):
                os.remove(copy)
            if os.path.isfile(original):
                os.symlink(original, copy)


def link_constraints(output):
    folder = os.path.join(output, "constraints")
    os.makedirs(folder, exist_ok=True)
    for mode in MODES:
        name = f"srs_engine_{mode}.sdc"
        copy = os.path.join(folder, name)
        if os.path.lexists(copy):
            os.remove(copy)
        os.symlink(os.path.join(ROOT, "constraints", name), copy)


def rewrite(output, level, name, change):
    path = os.path.join(output, level, name)
    original = os.path.realpath(path)
    with open(original) as stream:
        text = stream.read()
    os.remove(path)
    with open(path, "w") as stream:
        stream.write(change(text))


# The tracker's SPEF loses every tenth net section.
def drop_nets(text):
    sections = re.split(r"(?=^\*D_NET )", text, flags=re.MULTILINE)
    kept = [section for index, section in enumerate(sections)
            if not section.startswith("*D_NET ") or index % 10]
    return "".join(kept)


# A net section for a net that the engine does not have.
def add_unknown_net(text):
    section = ("*D_NET no_such_net 0.1\n*CONN\n*I no_such_cell:A I\n*CAP\n"
               "1 no_such_cell:A 0.1\n*END\n\n")
    position = text.find("*D_NET ")
    if position < 0:
        sys.exit("no net section in the engine SPEF")
    return text[:position] + section + text[position:]


# Scan inputs of the shift mode may change 600 ps before the clock edge, so
# the first flop of each chain misses hold in that mode only.
def early_scan_inputs(text):
    line = "set_input_delay  {*}$core_outside -min 0    $core_inputs"
    if line not in text:
        sys.exit("no minimum input delay of the core inputs in the shift constraints")
    return text.replace(line, "set_input_delay  {*}$core_outside -min -600 $core_inputs")


# The wire from the top's partition clock buffer to u_lane2/clk gets 2 kohm
# in each segment, so the clock reaches the lane's registers late.
def slow_lane_clock(text):
    name = re.search(r"^(\*\d+) clkbuf_partition_delay_8_net$", text, flags=re.MULTILINE)
    if name is None:
        sys.exit("no clock net of u_lane2 in the engine SPEF")
    start = text.find(f"*D_NET {name.group(1)} ")
    end = text.find("*END", start)
    if start < 0 or end < 0:
        sys.exit("no net section for the clock net of u_lane2")
    section = text[start:end]
    head, _, resistors = section.partition("*RES\n")
    resistors = re.sub(r"^(\d+ \S+ \S+) \S+", r"\1 2000", resistors, flags=re.MULTILINE)
    return text[:start] + head + "*RES\n" + resistors + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder with LEVEL/final.v and LEVEL/final.spef")
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", required=True, choices=FAULTS)
    args = parser.parse_args()

    link_unchanged(args.source, args.output)
    link_constraints(args.output)
    if args.fault == "missing_spef":
        os.remove(os.path.join(args.output, "srs_tracker", "final.spef"))
    elif args.fault == "unlinked_module":
        rewrite(args.output, "srs_tracker", "final.v",
                lambda text: re.sub(r"^module srs_tracker\b", "module srs_tracker_copy", text,
                                    count=1, flags=re.MULTILINE))
    elif args.fault == "dropped_nets":
        rewrite(args.output, "srs_tracker", "final.spef", drop_nets)
    elif args.fault == "unknown_net":
        rewrite(args.output, "srs_engine", "final.spef", add_unknown_net)
    elif args.fault == "missing_shift_sdc":
        os.remove(os.path.join(args.output, "constraints", "srs_engine_shift.sdc"))
    elif args.fault == "shift_hold":
        rewrite(args.output, "constraints", "srs_engine_shift.sdc", early_scan_inputs)
    else:
        rewrite(args.output, "srs_engine", "final.spef", slow_lane_clock)
    print(f"{args.fault}: {args.output}")


if __name__ == "__main__":
    main()
