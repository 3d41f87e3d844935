#!/usr/bin/env python3
# ============================================================================
# grid_drop.py
# Static drop of the engine's top grid
# ============================================================================
#
# Run with: python3 scripts/grid_drop.py [--net VSS] [--m7-pitch UM] [--m6-width UM] ...

import argparse
import math

# ----------------------------------------------------------------------------
# Technology and supply
# ----------------------------------------------------------------------------
VOLTS = 0.70
SHEET = {"M5": 0.463, "M6": 0.38, "M7": 0.401}
CUT = {"V5": 11.8, "V6": 8.2}
V6_CUT_SIZE = 0.048
# Cuts pdngen puts onto a lane's 0.12 um M5 pin, by M6 width, as built in
# E7 and in the grid trials. At 0.288 um it falls back to one row.
V5_CUTS = {0.288: 2, 0.544: 16}
LEGAL_WIDTHS = (0.032, 0.16, 0.288, 0.416, 0.544)

# ----------------------------------------------------------------------------
# Floorplan and loads
# ----------------------------------------------------------------------------
DIE = (384.912, 257.04)
FEED_PITCH = 40.0

LANE_MW = 43.37
LANES = [(2.16, 2.16), (152.496, 2.16), (2.16, 131.76), (152.496, 131.76)]
LANE_SIZE = (138.672, 120.96)
LANE_PINS = {"VDD": [3.852 + 5.4 * index for index in range(25)],
             "VSS": [6.47 + 5.4 * index for index in range(24)]}
LANE_PIN_WIDTH = 0.12

TRACKER_MW = 52.07
TRACKER = (302.832, 2.304, 379.296, 144.864)
TRACKER_PIN = (0.288, 5.4)
TRACKER_PIN_EDGE = {"VDD": 3.9, "VSS": 3.516}

# pdngen places each VSS strap one spacing below or left of its VDD strap.
SPACING = {"M6": 0.096, "M7": 0.128}

TOP_MW = 8.9
TOP_REGION = (291.168, 144.864, DIE[0], DIE[1])

# The top's M6 straps stop short of the tracker.
M6_SPAN = (3.792, 300.912)


def cuts_across(width, pitch):
    return max(1, int((width - V6_CUT_SIZE) / pitch + 1e-9) + 1)


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------
# Nodes are keyed by (layer, x, y). Each partition is one load node tied to
# the centre and both ends of every pin shape, the way the sign-off analysis
# attaches a hardened block's power to its pins.
# The model does not join the tracker's edge pin shapes to the ends of the
# top's M6 straps. Where pdngen places an M7 strap over both, as it did for
# VSS in grid trial G1 (16.3 mV measured, 24.0 mV here), the tracker draws
# part of its current from the lane side and its drop is below the model's.
class Network:
    def __init__(self):
        self.index = {}
        self.edges = []
        self.load = []
        self.fixed = set()

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.load)
            self.load.append(0.0)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if a != b:
            self.edges.append((a, b, 1.0 / ohms))

    def wire(self, keys, ohms_per_um, axis):
        keys = sorted(set(keys), key=lambda key: key[axis])
        for first, second in zip(keys, keys[1:]):
            length = abs(second[axis] - first[axis])
            self.resistor(self.node(first), self.node(second), max(length, 1e-3) * ohms_per_um)

    # Conjugate gradients on the drop, with the feed nodes held at zero.
    def solve(self, tolerance=1e-7, limit=20000):
        count = len(self.load)
        diagonal = [0.0] * count
        for a, b, g in self.edges:
            diagonal[a] += g
            diagonal[b] += g
        free = [node not in self.fixed for node in range(count)]
        edges = [(a, b, g) for a, b, g in self.edges if free[a] or free[b]]

        def apply(vector):
            result = [0.0] * count
            for a, b, g in edges:
                difference = g * (vector[a] - vector[b])
                result[a] += difference
                result[b] -= difference
            for node in self.fixed:
                result[node] = 0.0
            return result

        drop = [0.0] * count
        residual = [self.load[node] if free[node] else 0.0 for node in range(count)]
        preconditioned = [residual[node] / diagonal[node] if diagonal[node] else 0.0
                          for node in range(count)]
        direction = preconditioned[:]
        rho = sum(r * z for r, z in zip(residual, preconditioned))
        norm = math.sqrt(sum(r * r for r in residual))
        for _ in range(limit):
            product = apply(direction)
            alpha = rho / sum(d * p for d, p in zip(direction, product))
            drop = [v + alpha * d for v, d in zip(drop, direction)]
            residual = [r - alpha * p for r, p in zip(residual, product)]
            if math.sqrt(sum(r * r for r in residual)) < tolerance * norm:
                break
            preconditioned = [residual[node] / diagonal[node] if diagonal[node] else 0.0
                              for node in range(count)]
            rho_next = sum(r * z for r, z in zip(residual, preconditioned))
            direction = [z + rho_next / rho * d for z, d in zip(preconditioned, direction)]
            rho = rho_next
        return drop


# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
def positions(first, pitch, width, low, high):
    centres = []
    centre = first + width / 2
    while centre + width / 2 <= high + 1e-6:
        if centre - width / 2 >= low - 1e-6:
            centres.append(round(centre, 4))
        centre += pitch
    return centres


def feed_grid(low, high):
    count = max(1, math.ceil((high - low) / FEED_PITCH - 1e-9))
    first = low + ((high - low) - (count - 1) * FEED_PITCH) / 2
    return [first + index * FEED_PITCH for index in range(count)]


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def build(grid, ideal=()):
    network = Network()
    scale = {name: (1e-6 if name in ideal else 1.0) for name in ("M7", "M6", "V6", "V5", "pins")}
    m7_ohms = SHEET["M7"] / grid.m7_width * scale["M7"]
    m6_ohms = SHEET["M6"] / grid.m6_width * scale["M6"]
    pin_m6_ohms = SHEET["M6"] / grid.tracker_pin[0] * scale["pins"]
    pin_m5_ohms = SHEET["M5"] / LANE_PIN_WIDTH * scale["pins"]
    v6_top = CUT["V6"] / (cuts_across(grid.m6_width, grid.cut_pitch)
                          * cuts_across(grid.m7_width, grid.cut_pitch)) * scale["V6"]
    v6_tracker = CUT["V6"] / (cuts_across(grid.tracker_pin[0], grid.cut_pitch)
                              * cuts_across(grid.m7_width, grid.cut_pitch)) * scale["V6"]
    v5 = CUT["V5"] / V5_CUTS[grid.m6_width] * scale["V5"]

    m7_offset, m6_offset = grid.m7_offset, grid.m6_offset
    if grid.net == "VSS":
        m7_offset -= grid.m7_width + SPACING["M7"]
        m6_offset -= grid.m6_width + SPACING["M6"]
    straps = positions(m7_offset, grid.m7_pitch, grid.m7_width, 0.0, DIE[0])
    rows = positions(m6_offset, grid.m6_pitch, grid.m6_width, 0.0, DIE[1])
    tracker_rows = positions(TRACKER[1] + TRACKER_PIN_EDGE[grid.net], grid.tracker_pin[1],
                             grid.tracker_pin[0], TRACKER[1], TRACKER[3])
    strap_keys = {x: [] for x in straps}

    # top M6 rows, cut at the tracker
    for y in rows:
        spans = [(M6_SPAN[0], DIE[0])]
        if TRACKER[1] <= y <= TRACKER[3]:
            spans = [(M6_SPAN[0], M6_SPAN[1]), (TRACKER[2] + 1.5, DIE[0])]
        for low, high in spans:
            keys = [("M6", low, y), ("M6", high, y)]
            for x in straps:
                if low <= x <= high:
                    keys.append(("M6", x, y))
                    strap_keys[x].append(("M7", x, y))
                    network.resistor(network.node(("M7", x, y)), network.node(("M6", x, y)), v6_top)
            for lane_x, lane_y in LANES:
                if lane_y <= y <= lane_y + LANE_SIZE[1]:
                    for pin in LANE_PINS[grid.net]:
                        if low <= lane_x + pin <= high:
                            keys.append(("M6", lane_x + pin, y))
            network.wire(keys, m6_ohms, 1)

    # lane M5 pins, joined to the M6 rows above them
    for number, (lane_x, lane_y) in enumerate(LANES):
        sink = network.node(("lane", number))
        network.load[sink] = grid.lane_mw / 1000 / VOLTS
        for pin in LANE_PINS[grid.net]:
            x = lane_x + pin
            ends = [lane_y, lane_y + LANE_SIZE[1] / 2, lane_y + LANE_SIZE[1]]
            keys = [("M5", x, y) for y in ends]
            for y in rows:
                if lane_y <= y <= lane_y + LANE_SIZE[1]:
                    keys.append(("M5", x, y))
                    network.resistor(network.node(("M5", x, y)), network.node(("M6", x, y)), v5)
            network.wire(keys, pin_m5_ohms, 2)
            for y in ends:
                network.resistor(network.node(("M5", x, y)), sink, 1e-6)

    # tracker M6 pins under the M7 straps
    sink = network.node(("tracker",))
    network.load[sink] = TRACKER_MW / 1000 / VOLTS
    for y in tracker_rows:
        ends = [TRACKER[0] + 0.016, (TRACKER[0] + TRACKER[2]) / 2, TRACKER[2] - 0.016]
        keys = [("T6", x, y) for x in ends]
        for x in straps:
            if TRACKER[0] <= x <= TRACKER[2]:
                keys.append(("T6", x, y))
                strap_keys[x].append(("M7", x, y))
                network.resistor(network.node(("M7", x, y)), network.node(("T6", x, y)), v6_tracker)
        network.wire(keys, pin_m6_ohms, 1)
        for x in ends:
            network.resistor(network.node(("T6", x, y)), sink, 1e-6)

    # the top's own cells, spread over its M6 crossings
    crossings = [network.node(("M6", x, y)) for x in straps for y in rows
                 if inside(x, y, TOP_REGION) and ("M6", x, y) in network.index]
    for node in crossings:
        network.load[node] += TOP_MW / 1000 / VOLTS / len(crossings)

    # feed points on the nearest strap of each 40 um grid position
    for y in feed_grid(0.0, DIE[1]):
        for x in feed_grid(0.0, DIE[0]):
            strap = min(straps, key=lambda centre: abs(centre - x))
            if abs(strap - x) <= FEED_PITCH / 2:
                key = ("M7", strap, round(y, 4))
                strap_keys[strap].append(key)
                network.fixed.add(network.node(key))

    for x, keys in strap_keys.items():
        network.wire(keys + [("M7", x, 0.0), ("M7", x, DIE[1])], m7_ohms, 2)
    return network


def worst(grid, ideal=()):
    network = build(grid, ideal)
    drop = network.solve()
    lanes = max(drop[network.index[("lane", number)]] for number in range(len(LANES)))
    tracker = drop[network.index[("tracker",)]]
    top = max(drop[node] for key, node in network.index.items()
              if key[0] == "M6" and inside(key[1], key[2], TOP_REGION))
    return {"lanes": lanes * 1000, "tracker": tracker * 1000, "top": top * 1000}


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Share of a layer's tracks over the lanes taken by one VDD and one VSS strap
# in each pitch, each strap with its spacing to the next signal wire.
def track_share(width, pitch, spacing):
    return 2 * (width + 2 * spacing) / pitch


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Grid:
    def __init__(self, **values):
        self.__dict__.update(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--net", choices=("VDD", "VSS"), default="VDD")
    parser.add_argument("--m7-width", type=float, default=0.544)
    parser.add_argument("--m7-pitch", type=float, default=10.8)
    parser.add_argument("--m7-offset", type=float, default=4.56, help="left edge of the first VDD strap")
    parser.add_argument("--m6-width", type=float, default=0.288)
    parser.add_argument("--m6-pitch", type=float, default=5.4)
    parser.add_argument("--m6-offset", type=float, default=3.9, help="bottom edge of the first VDD strap")
    parser.add_argument("--cut-pitch", type=float, default=0.078)
    parser.add_argument("--lane-mw", type=float, default=LANE_MW, help="power of one lane")
    parser.add_argument("--tracker-pin", type=float, nargs=2, default=TRACKER_PIN,
                        metavar=("WIDTH", "PITCH"), help="the tracker's M6 pin straps")
    parser.add_argument("--split", action="store_true", help="also solve with each part made ideal")
    arguments = parser.parse_args()

    for width in (arguments.m7_width, arguments.m6_width):
        if width not in LEGAL_WIDTHS:
            parser.error(f"{width} um is not a legal M6 or M7 width {LEGAL_WIDTHS}")
    if arguments.m6_width not in V5_CUTS:
        parser.error(f"no V5 cut count known for M6 straps {arguments.m6_width} um wide")
    grid = Grid(net=arguments.net, lane_mw=arguments.lane_mw, m7_width=arguments.m7_width, m7_pitch=arguments.m7_pitch,
                m7_offset=arguments.m7_offset, m6_width=arguments.m6_width,
                m6_pitch=arguments.m6_pitch, m6_offset=arguments.m6_offset,
                cut_pitch=arguments.cut_pitch, tracker_pin=tuple(arguments.tracker_pin))

    result = worst(grid)
    print(f"M7 {grid.m7_width} um at {grid.m7_pitch} um ({track_share(grid.m7_width, grid.m7_pitch, 0.032):.0%} of tracks), "
          f"M6 {grid.m6_width} um at {grid.m6_pitch} um ({track_share(grid.m6_width, grid.m6_pitch, 0.032):.0%} of tracks)")
    for name, value in result.items():
        print(f"  {name:8s} {value:6.1f} mV  {value / VOLTS / 10:5.2f} %")
    if arguments.split:
        for part in ("M7", "V6", "M6", "V5", "pins"):
            ideal = worst(grid, (part,))
            print(f"  {part:5s} ideal: " + ", ".join(f"{name} {value:5.1f} mV" for name, value in ideal.items()))


main()
