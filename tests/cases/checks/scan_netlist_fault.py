#!/usr/bin/env python3
# ============================================================================
# scan_netlist_fault.py
# Netlist copy with one scan chain fault
# ============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"(SDFH\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.DOTALL)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", body, re.DOTALL)
    return match.group(1) if match else None


def set_pin(body, pin, net):
    return re.sub(rf"\.{pin}\(\s*.*?\s*\)(?=\s*[,)]|\s*$)", f".{pin}({net})", body,
                  count=1, flags=re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", required=True, choices=("si_moved", "flop_removed", "se_tied"))
    parser.add_argument("--flop", type=int, default=10, help="position of the flop in the file")
    args = parser.parse_args()

    with open(args.input) as source:
        text = source.read()
    flops = list(FLOP.finditer(text))
    if len(flops) <= args.flop + 2:
        sys.exit(f"only {len(flops)} scan flops in {args.input}")
    chosen = flops[args.flop]
    bodies = {index: match.group(3) for index, match in enumerate(flops)}
    target = args.flop

    # SI of the chosen flop is moved to the scan input net of another flop
    if args.fault == "si_moved":
        other = pin_net(bodies[target + 1], "SI")
        bodies[target] = set_pin(bodies[target], "SI", other)

    # The chosen flop is bypassed, and its own scan input is tied low
    elif args.fault == "flop_removed":
        scan_input = pin_net(bodies[target], "SI")
        output = pin_net(bodies[target], "QN")
        successor = next((index for index, body in bodies.items()
                          if pin_net(body, "SI") == output), None)
        if successor is None:
            sys.exit(f"no flop follows {chosen.group(2).strip()} on its chain")
        bodies[successor] = set_pin(bodies[successor], "SI", scan_input)
        bodies[target] = set_pin(bodies[target], "SI", "1'b0")

    # The chosen flop captures D during shift
    else:
        bodies[target] = set_pin(bodies[target], "SE", "1'b0")

    pieces = []
    last = 0
    for index, match in enumerate(flops):
        pieces.append(text[last:match.start(3)])
        pieces.append(bodies[index])
        last = match.end(3)
    pieces.append(text[last:])
    with open(args.output, "w") as output:
        output.write("".join(pieces))
    print(f"{args.fault}: {chosen.group(2).strip()}")


if __name__ == "__main__":
    main()
