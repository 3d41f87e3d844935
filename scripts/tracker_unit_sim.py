#!/usr/bin/env python3
# ============================================================================
# tracker_unit_sim.py
# Unit checks of the ager rule and query latency
# ============================================================================

import argparse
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

BUILD_TIMEOUT_S = 600
RUN_TIMEOUT_S = 120
LATENCY_LIMIT = 4200
REVIEW_LATENCY = 2500
PASS_WORDS = 1024
SYMBOL_UPDATES = 32
WORDS_PER_USER = 16

SETTINGS = dict(filter_shift=1, power_shift=8, age_tick=1, power_floor=1 << 15, leak_threshold=0x80)

# Four users that are all chosen and one stronger user that leaks into the first
WINNERS = ((5, 1, 0xF0000000), (22, 0, 0xB0000000), (41, 3, 0x90000000), (58, 2, 0x70000000))
BLOCKER = (30, 2, 0xD0000000)
QUIET = (12, 35, 47, 61)
SETUP_SYMBOLS = 8

# Offsets in cycles of the acceptance after the pass start and after the first update
REQUEST_OFFSETS = (-16, -4, -2, -1, 0, 1, 2, 4, 16)
UPDATE_OFFSETS = (-1000, -64, -8, -1, 0, 8, 64)
SETTLED_OFFSET = 400

# An age operation or update in the cycle that accepts the request is not in
# its window, so the worst case is one cycle later.
NOMINAL_REACH = 1

SOURCES = [
    os.path.join("common", "srs_clock_gate.sv"),
    os.path.join("common", "srs_filter_bank.sv"),
    os.path.join("common", "srs_leakage_ram.sv"),
    os.path.join("tracker", "srs_ager.sv"),
    os.path.join("tracker", "srs_leakage_port.sv"),
    os.path.join("tracker", "srs_query.sv"),
    os.path.join("tracker", "srs_table_clear.sv"),
    os.path.join("tracker", "srs_tracker.sv"),
    os.path.join("tracker", "srs_tracker_merge.sv"),
    os.path.join("tracker", "srs_update_pipeline.sv"),
]
MACROS = ["fakeregfile_128x64.v", "fakeram7_256x32.v"]

BENCHES = {
    "ager": dict(top="ager_tb", sources=[os.path.join("tracker", "srs_ager.sv"),
                                         os.path.join("tracker", "srs_table_clear.sv")], macros=[]),
    "query": dict(top="query_latency_tb", sources=SOURCES, macros=MACROS),
}

FINISH_PATTERN = re.compile(r"^- \S+:\d+: Verilog \$finish$")
AGER_RESULT = re.compile(r"^RESULT (PASS|FAIL) seed (\d+) cycles (\d+) pulses (\d+) ticks (\d+) passes (\d+) "
                         r"operations (\d+) errors (\d+) missing (\d+)$")
COVER_PATTERN = re.compile(r"^COVER (.+?)\s+(\d+)$")
AGER_PREFIXES = ("PHASE ", "START ", "ERROR ")
CASE_PATTERN = re.compile(r"^CASE (\d+) request (-?\d+) update (-?\d+) latency (\d+) ages (\d+) "
                          r"updates (\d+) reads (\d+) response ([0-9a-f]{16})$")
QUERY_RESULT = re.compile(r"^RESULT cycles (\d+) cases (\d+) reached (\d+) errors (\d+)$")
CALIBRATE_PATTERN = re.compile(r"^CALIBRATE pass (-?\d+) cycles after the pulse, updates (-?\d+) cycles after")
QUERY_PREFIXES = ("NOTE ", "ERROR ")


def verdict(passed, detail):
    print(f"CHECK {'PASS' if passed else 'FAIL'} tracker_unit ({detail})")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Query traffic
# ----------------------------------------------------------------------------
def symbol_reports(rng, number, users, beams, levels):
    """128 reports in the arbiter's order, levels[shift][port] being the subband power."""
    reports = []
    for subband in range(model.SUBBANDS):
        for shift, user in enumerate(users):
            for port, beam in enumerate(beams):
                power = min(levels[shift][port] + rng.randrange(1 << 16), 0xFFFFFFFF)
                word = model.pack_report(power, rng.randrange(model.BINS), subband, user, port, beam,
                                         number % 128, False, shift)
                reports.append((word, subband == model.SUBBANDS - 1 and shift == len(users) - 1))
    return reports


def setup_symbol(rng, number):
    users = list(range(8 * number, 8 * number + 8))
    beams = [4 * number + port for port in range(4)]
    strong = {user: (port, level) for user, port, level in WINNERS + (BLOCKER,)}
    levels = []
    for user in users:
        if user in strong:
            port, level = strong[user]
            levels.append([level if other == port else level >> 2 for other in range(4)])
        elif user in QUIET:
            levels.append([rng.randrange(1 << 12) for _ in range(4)])
        else:
            levels.append([rng.randrange(1 << 22, 1 << 24) for _ in range(4)])
    return symbol_reports(rng, number, users, beams, levels)


def filler_symbol(rng, number):
    named = {user for user, _, _ in WINNERS + (BLOCKER,)}
    users = rng.sample([user for user in range(model.USERS) if user not in named], 8)
    beams = rng.sample(range(model.BEAMS), 4)
    levels = [[rng.randrange(1 << 20, 1 << 24) for _ in range(4)] for _ in users]
    return symbol_reports(rng, number, users, beams, levels)


def leakage_table(rng):
    threshold = SETTINGS["leak_threshold"]
    table = [rng.getrandbits(32) for _ in range(model.LEAKAGE_WORDS)]

    def put(source, target, value):
        address = source << 3 | target >> 2
        lane = 8 * (target & 3)
        table[address] = table[address] & ~(0xFF << lane) | value << lane

    best = [4 * (user // 8) + port for user, port, _ in WINNERS]
    for source in best:
        for target in best:
            if source != target:
                put(source, target, rng.randrange(threshold + 1))
    put(best[0], 4 * (BLOCKER[0] // 8) + BLOCKER[1], rng.randrange(threshold + 1, 256))
    return table


def apply_symbol(power, reports):
    for _, (total, user, beam) in model.merge(reports):
        measurement = min(total >> SETTINGS["power_shift"], model.TABLE_POWER_MAX)
        power[user][beam] = model.filtered(power[user][beam], measurement, SETTINGS["filter_shift"])


def generate(seed):
    rng = random.Random(seed)
    everyone = (1 << model.USERS) - 1
    named = [user for user, _, _ in WINNERS + (BLOCKER,)]
    fillers = sum(1 << user for user in range(model.USERS) if user not in named)
    half = rng.getrandbits(model.USERS)

    plans = [(request, update, everyone, 4, "timing") for update in UPDATE_OFFSETS
             for request in REQUEST_OFFSETS]
    plans += [(0, SETTLED_OFFSET, everyone, 7, "max_users 7"),
              (0, SETTLED_OFFSET, everyone, 2, "max_users 2"),
              (0, SETTLED_OFFSET, everyone, 0, "max_users 0"),
              (0, SETTLED_OFFSET, everyone & ~(1 << WINNERS[0][0]), 4, "without the strongest"),
              (0, SETTLED_OFFSET, half, 4, "random half"),
              (0, SETTLED_OFFSET, fillers, 4, "weaker users only"),
              (0, SETTLED_OFFSET, sum(1 << user for user in named), 3, "named users, 3")]

    leak = leakage_table(rng)
    power = [[0] * model.BEAMS for _ in range(model.USERS)]
    symbols = []
    for number in range(SETUP_SYMBOLS):
        symbols.append(setup_symbol(rng, number))
        apply_symbol(power, symbols[-1])

    cases = []
    for index, (request, update, candidates, max_users, label) in enumerate(plans):
        reports = filler_symbol(rng, SETUP_SYMBOLS + index)
        symbols.append(reports)
        arguments = (candidates, max_users, SETTINGS["power_floor"], SETTINGS["leak_threshold"])
        before = model.query(power, leak, *arguments)
        apply_symbol(power, reports)
        after = model.query(power, leak, *arguments)
        tag = index & 0xFF
        cases.append(dict(request=request, update=update, candidates=candidates, max_users=max_users,
                          label=label, tag=tag, before=model.pack_response(tag, before),
                          after=model.pack_response(tag, after), chosen=len(after),
                          word=model.pack_request(candidates, tag, max_users)))
    return dict(leak=leak, symbols=symbols, cases=cases)


def write_vectors(folder, traffic):
    os.makedirs(folder, exist_ok=True)
    header = "// Generated by scripts/tracker_unit_sim.py from model/srs_model.py\n"
    with open(os.path.join(folder, "leakage.hex"), "w") as out:
        out.write(header)
        out.writelines(f"{word:08x}\n" for word in traffic["leak"])
    with open(os.path.join(folder, "reports.hex"), "w") as out:
        out.write(header)
        for reports in traffic["symbols"]:
            out.writelines(f"{int(last) << 64 | word:017x}\n" for word, last in reports)
    with open(os.path.join(folder, "cases.hex"), "w") as out:
        out.write(header)
        for case in traffic["cases"]:
            word = (case["request"] & 0xFFFF) << 96 | (case["update"] & 0xFFFF) << 80 | case["word"]
            out.write(f"{word:028x}\n")


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def fail(detail):
    verdict(False, detail)


def build_bench(folder, rtl, name):
    bench = BENCHES[name]
    sources = [os.path.join(ROOT, "scripts", bench["top"] + ".sv")]
    sources += [os.path.join(rtl, source) for source in bench["sources"]]
    sources += [os.path.join(ROOT, "macros", macro) for macro in bench["macros"]]
    if bench["macros"]:
        sources.append(os.path.join(ROOT, "scripts", "icg_cell.v"))
    return unit_sim.build_bench(folder, bench["top"], sources, [], BUILD_TIMEOUT_S, fail,
                                f"of {bench['top']} ")


def run_binary(binary, folder, arguments):
    try:
        result = subprocess.run([binary] + arguments + ["+verilator+quiet"], capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S, cwd=folder)
    except subprocess.TimeoutExpired:
        return None, [f"{os.path.basename(binary)} timed out after {RUN_TIMEOUT_S} s"]
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write(output)
    problems = [] if result.returncode == 0 else [f"{os.path.basename(binary)} exit code {result.returncode}"]
    return output, problems


# ----------------------------------------------------------------------------
# Ager check
# ----------------------------------------------------------------------------
def check_ager(binary, folder, seed):
    output, problems = run_binary(binary, folder, [f"+seed={seed}"])
    summary = None
    covers = []
    for line in (output or "").splitlines():
        line = line.rstrip()
        result_line = AGER_RESULT.match(line)
        cover = COVER_PATTERN.match(line)
        if result_line:
            summary = result_line.groups()
            print(line)
        elif cover:
            covers.append((cover.group(1), int(cover.group(2))))
            print(line)
        elif line.startswith(AGER_PREFIXES):
            print(line)
        elif FINISH_PATTERN.match(line) or not line.strip():
            continue
        else:
            print(f"unparsed: {line}")
            problems.append("unparsed line")

    if output is not None and summary is None:
        problems.append("ager bench ended without its result line")
    for name, count in covers:
        if count == 0:
            problems.append(f"unreached: {name}")
    if summary is not None and summary[0] != "PASS":
        problems.append(f"ager bench: {summary[7]} errors, {summary[8]} cases unreached")
    detail = "no result" if summary is None else f"{summary[5]} passes, {summary[3]} pulses"
    return problems, detail


# ----------------------------------------------------------------------------
# Query check
# ----------------------------------------------------------------------------
def check_query(binary, folder, traffic):
    vectors = os.path.join(folder, "vectors")
    write_vectors(vectors, traffic)
    arguments = [f"+vectors={vectors}", f"+setup={SETUP_SYMBOLS}", f"+cases={len(traffic['cases'])}"]
    arguments += [f"+{name}={value}" for name, value in SETTINGS.items()]
    output, problems = run_binary(binary, folder, arguments)

    results = {}
    summary = None
    for line in (output or "").splitlines():
        line = line.rstrip()
        case = CASE_PATTERN.match(line)
        result_line = QUERY_RESULT.match(line)
        if case:
            number = int(case.group(1))
            results[number] = [int(value) for value in case.groups()[1:7]] + [int(case.group(8), 16)]
        elif result_line:
            summary = [int(value) for value in result_line.groups()]
            print(line)
        elif CALIBRATE_PATTERN.match(line) or line.startswith(QUERY_PREFIXES):
            print(line)
        elif FINISH_PATTERN.match(line) or not line.strip():
            continue
        else:
            print(f"unparsed: {line}")
            problems.append("unparsed line")
    if output is not None and summary is None:
        problems.append("query bench ended without its result line")
    if summary is not None and summary[3] != 0:
        problems.append(f"query bench reported {summary[3]} errors")

    worst = (-1, None)
    nominal = False
    grid = {}
    for number, case in enumerate(traffic["cases"]):
        if number not in results:
            problems.append(f"case {number} ({case['label']}) never reached")
            continue
        request, update, latency, ages, updates, reads, response = results[number]
        name = f"case {number} ({case['label']}, request {request:+d}, update {update:+d})"

        # The reads may see the case's updates or not, so these must not change the answer.
        if case["before"] != case["after"] and case["update"] < SETTLED_OFFSET:
            problems.append(f"{name}: stimulus lets the updates change the answer")
        if response != case["after"]:
            problems.append(f"{name}: response {response:016x}, expected {case['after']:016x}")
        if latency > LATENCY_LIMIT:
            problems.append(f"{name}: latency {latency} cycles, over {LATENCY_LIMIT}")
        wanted_reads = WORDS_PER_USER * bin(case["candidates"]).count("1") if case["max_users"] else 0
        if reads != wanted_reads:
            problems.append(f"{name}: {reads} table reads, expected {wanted_reads}")

        if case["label"] == "timing":
            if (request, update) != (case["request"], case["update"]):
                problems.append(f"case {number} planned at request {case['request']:+d}, update "
                                f"{case['update']:+d}, ran at {request:+d}, {update:+d}")
            grid[(case["update"], case["request"])] = latency
            if abs(request) <= NOMINAL_REACH and abs(update) <= NOMINAL_REACH and ages == PASS_WORDS \
                    and updates == SYMBOL_UPDATES:
                nominal = True
        else:
            print(f"QUERY {name}: latency {latency}, {case['chosen']} users chosen")
        if latency > worst[0]:
            worst = (latency, f"{name}, {ages} age operations and {updates} updates in the window, "
                              f"{case['chosen']} users chosen")

    if grid:
        print("LATENCY update offset by request offset, cycles from acceptance to response")
        print("update " + "".join(f"{request:>7d}" for request in REQUEST_OFFSETS))
        for update in UPDATE_OFFSETS:
            print(f"{update:6d} " + "".join(f"{grid.get((update, request), -1):7d}"
                                            for request in REQUEST_OFFSETS))
    if not nominal:
        problems.append(f"worst case never reached: no request taken within {NOMINAL_REACH} cycle of the "
                        f"pass start with its {PASS_WORDS} age operations and {SYMBOL_UPDATES} updates")
    if worst[1] is not None:
        print(f"worst latency {worst[0]} cycles, review estimate {REVIEW_LATENCY}, limit {LATENCY_LIMIT}, "
              f"margin {LATENCY_LIMIT - worst[0]}: {worst[1]}")
    detail = "no result" if worst[1] is None else (f"{len(results)} queries, worst latency {worst[0]} of "
                                                    f"{LATENCY_LIMIT} cycles")
    return problems, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "tracker_unit"))
    parser.add_argument("--patch", action="append", default=[],
                        help="patch applied to a copy of rtl/, may be repeated")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    traffic = generate(args.seed)
    rtl = unit_sim.prepare_rtl(args.build, args.patch, fail)
    unit_sim.check_verilator(fail)

    ager_folder = os.path.join(args.build, "ager")
    query_folder = os.path.join(args.build, "query")
    ager_binary = build_bench(ager_folder, rtl, "ager")
    query_binary = build_bench(query_folder, rtl, "query")
    built = time.time()

    ager_problems, ager_detail = check_ager(ager_binary, ager_folder, args.seed)
    query_problems, query_detail = check_query(query_binary, query_folder, traffic)
    for problem in ager_problems + query_problems:
        print(problem)

    elapsed = f"build {built - start:.0f} s, run {time.time() - built:.1f} s"
    failed = [name for name, problems in (("ager", ager_problems), ("query latency", query_problems))
              if problems]
    if failed:
        verdict(False, f"seed {args.seed}, {' and '.join(failed)} failed, ager {ager_detail}, "
                       f"query {query_detail}, {elapsed}")
    verdict(True, f"seed {args.seed}, ager {ager_detail}, query {query_detail}, {elapsed}")


if __name__ == "__main__":
    main()
