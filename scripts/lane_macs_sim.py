#!/usr/bin/env python3
# ============================================================================
# lane_macs_sim.py
# Unit check of the sounding lane at four to six MACs
# ============================================================================

import argparse
import cmath
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import srs_model as model  # noqa: E402
import unit_sim  # noqa: E402

MACS_CHOICES = (4, 5, 6)
BUILD_TIMEOUT_S = 600
RUN_TIMEOUT_S = 120
DISCARDED = 1023
MIN_FOLLOWED = 8
BLOCK_SUM_LIMIT = 1 << 21

SOURCES = [
    os.path.join("lane", "srs_lane.sv"),
    os.path.join("lane", "srs_lane_writer.sv"),
    os.path.join("lane", "srs_lane_reader.sv"),
    os.path.join("lane", "srs_lane_descriptor.sv"),
    os.path.join("lane", "srs_zc_generator.sv"),
    os.path.join("lane", "srs_derotator.sv"),
    os.path.join("lane", "srs_correlator.sv"),
    os.path.join("lane", "srs_block_power.sv"),
    os.path.join("lane", "srs_peak_search.sv"),
    os.path.join("lane", "srs_lane_report.sv"),
    os.path.join("lane", "srs_booth_encoder.sv"),
    os.path.join("lane", "srs_booth_sum.sv"),
    os.path.join("lane", "srs_carry_save_tree.sv"),
    os.path.join("lane", "srs_prefix_adder.sv"),
    os.path.join("common", "srs_buffer_ram.sv"),
    os.path.join("common", "srs_bin_bank.sv"),
    os.path.join("common", "srs_clock_gate.sv"),
]
MACROS = ["fakeram_256x128.v", "fakeregfile_32x46.v"]

SYMBOL_PATTERN = re.compile(r"^SYMBOL (\d+) stalls (\d+) early ([01])$")
RESULT_PATTERN = re.compile(r"^RESULT macs (\d+) cycles (\d+) beats (\d+) symbols (\d+) commands (\d+) "
                            r"reports (\d+) mismatches (\d+) followed (\d+) searches (\d+) "
                            r"frame_errors (\d+) sofs (\d+) head_errors (\d+) protocol (\d+) "
                            r"timeout ([01])$")
FINISH_PATTERN = re.compile(r"^- \S+:\d+: Verilog \$finish$")
KNOWN_PREFIXES = ("MISMATCH ", "ERROR ", "TIMEOUT ")


def verdict(passed, detail):
    print(f"CHECK {'PASS' if passed else 'FAIL'} lane_macs ({detail})")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------------
# Every entry is one symbol as sent: its data, its framing and its descriptor.
PLAN = [
    dict(data="random"),
    dict(data="paths"),
    dict(data="random", two_shift=True),
    dict(data="random", length=151),
    dict(data="random", beam_change=200),
    dict(data="quiet", mismatch=True),
    dict(data="random", users=0),
    dict(data="random", extra=4),
    dict(data="paths", users=8, two_shift=True),
    dict(data="random", length=3),
    dict(data="random", users=8),
    dict(data="paths"),
    dict(data="random", two_shift=True),
    dict(data="random"),
]


def random_res(rng, amplitude):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(model.RES_PER_SYMBOL)]


# Zadoff-Chu paths at chosen shifts and delays, so that the windows hold real peaks
def path_res(rng, root, shifts):
    paths = [(shift, rng.uniform(0, 4), rng.uniform(1500, 3000), rng.uniform(0, 2 * math.pi))
             for shift in shifts]
    res = []
    for k in range(model.RES_PER_SYMBOL):
        index = k % model.ZC_LENGTH
        base = -math.pi * ((root * index * (index + 1)) % model.PHASES) / model.ZC_LENGTH
        total = sum(amplitude * cmath.exp(1j * (base + 2 * math.pi * shift * k / model.SHIFTS
                                                - 2 * math.pi * k * delay / model.BINS + phase))
                    for shift, delay, amplitude, phase in paths)
        i = round(total.real + rng.gauss(0, 30))
        q = round(total.imag + rng.gauss(0, 30))
        res.append((max(-32768, min(32767, i)), max(-32768, min(32767, q))))
    return res


def random_users(rng, count, two_shift):
    shifts = sorted(rng.sample(range(model.SHIFTS), count))
    chosen = rng.sample(range(model.USERS), count)
    users = [None] * model.SHIFTS
    for shift, user in zip(shifts, chosen):
        users[shift] = user
    if two_shift and count >= 2:
        first, second = sorted(rng.sample(shifts, 2))
        users[second] = users[first]
    return users


def pack_users(rng, users):
    valid = 0
    packed = 0
    for shift, user in enumerate(users):
        if user is None:
            user = rng.randrange(model.USERS)
        else:
            valid |= 1 << shift
        packed |= user << (6 * shift)
    return valid, packed


def generate(seed):
    rng = random.Random(seed)
    framer = model.Framer()
    beats = []
    framed = []
    descriptors = []

    for number, shape in enumerate(PLAN):
        root = rng.randint(1, model.ZC_LENGTH - 1)
        beam = rng.randrange(model.BEAMS)
        occasion = rng.randrange(128)
        count = shape.get("users", rng.randint(2, 6))
        users = random_users(rng, count, shape.get("two_shift", False))
        desc_occasion = (occasion + rng.randint(1, 127)) % 128 if shape.get("mismatch") else occasion
        descriptors.append((root, desc_occasion, users))

        if shape["data"] == "paths":
            res = path_res(rng, root, [shift for shift, user in enumerate(users) if user is not None][:3])
        else:
            res = random_res(rng, 32767 if shape["data"] == "random" else 2047)
        data = [model.pack_re(*res[2 * beat]) | model.pack_re(*res[2 * beat + 1]) << 32
                for beat in range(model.BEATS_PER_SYMBOL)]
        length = shape.get("length", model.BEATS_PER_SYMBOL)
        data = data[:length] + [rng.getrandbits(64) for _ in range(shape.get("extra", 0))]

        for beat, word in enumerate(data):
            tuser = model.pack_tuser(beam, occasion, number)
            if beat >= shape.get("beam_change", len(data)):
                tuser = model.pack_tuser((beam + 9) % model.BEAMS, occasion, number)
            last = beat == len(data) - 1
            index = DISCARDED if framer.discarding else len(framer.beats)
            beats.append((index, last, tuser, word))
            symbol = framer.push(word, last, tuser, None)
            if symbol is not None:
                framed.append(symbol)

    if len(framed) != len(PLAN):
        verdict(False, f"the model framed {len(framed)} symbols from a plan of {len(PLAN)}")

    reports = []
    descriptor_lines = []
    for symbol, (root, desc_occasion, users) in zip(framed, descriptors):
        descriptor = model.Descriptor(desc_occasion, root, users, 0)
        correlation = model.correlate(symbol.res, root)
        if correlation.largest_block_sum >= BLOCK_SUM_LIMIT:
            verdict(False, f"stimulus exceeds the 22-bit block sum, {correlation.largest_block_sum}")
        error = symbol.error or symbol.occasion != desc_occasion
        reports += model.lane_reports(correlation, descriptor, 0, symbol.beam, error)
        valid, packed = pack_users(rng, users)
        descriptor_lines.append(symbol.sequence << 80 | symbol.occasion << 73 | root << 63
                                | desc_occasion << 56 | valid << 48 | packed)

    return dict(
        beats=[index << 79 | int(last) << 78 | tuser << 64 | word for index, last, tuser, word in beats],
        descriptors=descriptor_lines,
        reports=[int(last) << 64 | word for word, last in reports],
        symbols=len(framed),
        frame_errors=sum(symbol.error for symbol in framed),
    )


def write_vectors(folder, traffic):
    os.makedirs(folder, exist_ok=True)
    for name, digits in (("beats", 23), ("descriptors", 21), ("reports", 17)):
        with open(os.path.join(folder, name + ".hex"), "w") as out:
            out.write("// Generated by scripts/lane_macs_sim.py from model/srs_model.py\n")
            out.writelines(f"{value:0{digits}x}\n" for value in traffic[name])


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def fail(detail):
    verdict(False, detail)


def build_bench(folder, rtl, macs):
    sources = [os.path.join(ROOT, "scripts", "lane_macs_tb.sv")]
    sources += [os.path.join(rtl, source) for source in SOURCES]
    sources += [os.path.join(ROOT, "macros", macro) for macro in MACROS]
    sources.append(os.path.join(ROOT, "scripts", "icg_cell.v"))
    options = [f"-GMACS={macs}", "-I" + os.path.join(rtl, "lane")]
    return unit_sim.build_bench(folder, "lane_macs_tb", sources, options, BUILD_TIMEOUT_S, fail,
                                f"at MACS = {macs} ")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run_bench(binary, folder, vectors, traffic, macs, seed):
    groups = -(-model.RES_PER_SYMBOL // macs)
    timeout = (traffic["symbols"] + 3) * 32 * groups + 20000
    command = [binary, f"+vectors={vectors}", f"+beats={len(traffic['beats'])}",
               f"+symbols={traffic['symbols']}", f"+reports={len(traffic['reports'])}",
               f"+timeout={timeout}",
               f"+verilator+seed+{seed}", "+verilator+quiet"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT_S,
                                cwd=folder)
    except subprocess.TimeoutExpired:
        return [f"MACS = {macs} timed out after {RUN_TIMEOUT_S} s"], None, []
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(output)

    problems = []
    summary = None
    stalls = []
    for line in output.splitlines():
        line = line.rstrip()
        symbol = SYMBOL_PATTERN.match(line)
        result_line = RESULT_PATTERN.match(line)
        if symbol:
            stalls.append(int(symbol.group(2)))
        elif result_line:
            summary = dict(zip(("macs", "cycles", "beats", "symbols", "commands", "reports",
                                "mismatches", "followed", "searches", "frame_errors", "sofs",
                                "head_errors", "protocol", "timeout"),
                               (int(value) for value in result_line.groups())))
        elif line.startswith(KNOWN_PREFIXES):
            print(line)
        elif FINISH_PATTERN.match(line) or not line.strip():
            continue
        else:
            print(f"unparsed: {line}")
            problems.append("unparsed line")

    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    if summary is None:
        problems.append("no result line")
        return problems, None, stalls

    expected = dict(macs=macs, beats=len(traffic["beats"]), symbols=traffic["symbols"],
                    commands=traffic["symbols"], reports=len(traffic["reports"]), mismatches=0,
                    searches=traffic["symbols"], frame_errors=traffic["frame_errors"],
                    sofs=traffic["symbols"], head_errors=0, protocol=0, timeout=0)
    for name, value in expected.items():
        if summary[name] != value:
            problems.append(f"{name} {summary[name]}, expected {value}")
    if summary["followed"] < MIN_FOLLOWED:
        problems.append(f"writer followed the reader in {summary['followed']} symbols, "
                        f"at least {MIN_FOLLOWED} needed")
    return problems, summary, stalls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "lane_macs"))
    parser.add_argument("--patch", action="append", default=[],
                        help="patch applied to a copy of rtl/, may be repeated")
    parser.add_argument("--macs", type=int, action="append", choices=MACS_CHOICES,
                        help="MACS value to run, may be repeated (default 4, 5 and 6)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    macs_values = sorted(set(args.macs or MACS_CHOICES))

    # The model sums every block over its own 33 REs and never forms groups,
    # so one list of reports serves every MACS.
    traffic = generate(args.seed)
    vectors = os.path.join(args.build, "vectors")
    write_vectors(vectors, traffic)
    print(f"model: seed {args.seed}, {traffic['symbols']} symbols, {len(traffic['beats'])} beats, "
          f"{len(traffic['reports'])} reports, {traffic['frame_errors']} framing errors")

    rtl = unit_sim.prepare_rtl(args.build, args.patch, fail)
    unit_sim.check_verilator(fail)

    failed = []
    followed = []
    build_time = 0.0
    run_time = 0.0
    for macs in macs_values:
        folder = os.path.join(args.build, f"macs{macs}")
        os.makedirs(folder, exist_ok=True)
        begun = time.time()
        binary = build_bench(folder, rtl, macs)
        built = time.time()
        problems, summary, stalls = run_bench(binary, folder, vectors, traffic, macs, args.seed)
        build_time += built - begun
        run_time += time.time() - built

        if summary is not None:
            followed.append(summary["followed"])
            print(f"MACS {macs}: {summary['reports']} reports, {summary['mismatches']} mismatches, "
                  f"writer behind the reader in {summary['followed']} of {summary['symbols']} symbols, "
                  f"up to {max(stalls, default=0)} beats refused in one symbol, "
                  f"{summary['cycles']} cycles")
        for problem in problems:
            print(f"MACS {macs}: {problem}")
        if problems:
            failed.append(macs)

    elapsed = f"build {build_time:.0f} s, run {run_time:.1f} s, total {time.time() - start:.0f} s"
    tried = ", ".join(str(macs) for macs in macs_values)
    if failed:
        verdict(False, f"seed {args.seed}, MACS {', '.join(str(macs) for macs in failed)} of {tried} "
                       f"failed, {elapsed}")
    verdict(True, f"seed {args.seed}, MACS {tried}, {traffic['symbols']} symbols and "
                  f"{len(traffic['reports'])} reports each, writer behind the reader in at least "
                  f"{min(followed)} symbols, {elapsed}")

if __name__ == "__main__":
    main()
