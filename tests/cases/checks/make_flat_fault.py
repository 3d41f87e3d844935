#!/usr/bin/env python3
# ============================================================================
# make_flat_fault.py
# Flat timing inputs with one fault
# ============================================================================

import argparse
import os
import re
import sys

LEVELS = ("srs_lane", "srs_tracker", "srs_engine")
FAULTS = ("missing_spef", "unlinked_module", "dropped_nets", "unknown_net")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder with LEVEL/final.v and LEVEL/final.spef")
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", required=True, choices=FAULTS)
    args = parser.parse_args()

    link_unchanged(args.source, args.output)
    if args.fault == "missing_spef":
        os.remove(os.path.join(args.output, "srs_tracker", "final.spef"))
    elif args.fault == "unlinked_module":
        rewrite(args.output, "srs_tracker", "final.v",
                lambda text: re.sub(r"^module srs_tracker\b", "module srs_tracker_copy", text,
                                    count=1, flags=re.MULTILINE))
    elif args.fault == "dropped_nets":
        rewrite(args.output, "srs_tracker", "final.spef", drop_nets)
    else:
        rewrite(args.output, "srs_engine", "final.spef", add_unknown_net)
    print(f"{args.fault}: {args.output}")


if __name__ == "__main__":
    main()
