#!/usr/bin/env python3
# ============================================================================
# update_pipeline_sim.py
# Unit check of the filter-table update pipeline
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

import unit_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ECO_PATCH = os.path.join(ROOT, "eco", "stale_entry_restart.patch")
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 120
PAIR_ROWS = 5

SOURCES = [
    os.path.join("common", "srs_filter_bank.sv"),
    os.path.join("tracker", "srs_table_clear.sv"),
    os.path.join("tracker", "srs_update_pipeline.sv"),
]

PAIR_PATTERN = re.compile(r"^PAIR\s+(.+?)\s+(\d+)\s+(\d+)\s+(\d+)$")
RESULT_PATTERN = re.compile(r"^RESULT (PASS|FAIL) seed (\d+) cycles (\d+) updates (\d+) ages (\d+) "
                            r"queries (\d+) writes (\d+) errors (\d+) missing (\d+)$")
FINISH_PATTERN = re.compile(r"^- \S+:\d+: Verilog \$finish$")
KNOWN_PREFIXES = ("PHASE ", "PAIRS ", "TABLE ", "LATENCY ", "RESTART ", "NOTE ", "ERROR ")


def verdict(passed, detail):
    print(f"CHECK {'PASS' if passed else 'FAIL'} update_pipeline ({detail})")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def fail(detail):
    verdict(False, detail)


def build_bench(build, rtl, eco):
    sources = [os.path.join(ROOT, "scripts", "update_pipeline_tb.sv")]
    sources += [os.path.join(rtl, source) for source in SOURCES]
    sources.append(os.path.join(ROOT, "macros", "fakeregfile_128x64.v"))
    options = ["-DECO"] if eco else []
    return unit_sim.build_bench(build, "update_pipeline_tb", sources, options, BUILD_TIMEOUT_S, fail, "")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run_seed(binary, build, seed):
    try:
        result = subprocess.run([binary, f"+seed={seed}", "+verilator+quiet"], capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S, cwd=build)
    except subprocess.TimeoutExpired:
        return None, [], [f"seed {seed} timed out after {RUN_TIMEOUT_S} s"], []
    output = result.stdout + result.stderr
    with open(os.path.join(build, f"seed_{seed}.log"), "w") as log:
        log.write(output)

    summary = None
    pairs = []
    problems = []
    shown = []
    for line in output.splitlines():
        line = line.rstrip()
        pair = PAIR_PATTERN.match(line)
        result_line = RESULT_PATTERN.match(line)
        if pair:
            pairs.append((pair.group(1), [int(count) for count in pair.groups()[1:]]))
            shown.append(line)
        elif result_line:
            summary = result_line.groups()
            shown.append(line)
        elif line.startswith(KNOWN_PREFIXES):
            shown.append(line)
        elif FINISH_PATTERN.match(line) or not line.strip():
            continue
        else:
            problems.append(f"unparsed: {line}")

    if result.returncode != 0:
        problems.append(f"seed {seed} exit code {result.returncode}")
    if summary is None:
        problems.append(f"seed {seed} ended without its result line")
    return summary, pairs, problems, shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "update_pipeline"))
    parser.add_argument("--patch", action="append", default=[],
                        help="patch applied to a copy of rtl/, may be repeated")
    parser.add_argument("--revision", choices=("base", "eco"), default="base")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=1, help="seeds run from --seed on")
    args = parser.parse_args()

    start = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    eco = args.revision == "eco"
    patches = ([ECO_PATCH] if eco else []) + args.patch
    rtl = unit_sim.prepare_rtl(args.build, patches, fail)
    unit_sim.check_verilator(fail)
    binary = build_bench(args.build, rtl, eco)
    built = time.time()

    failed = []
    totals = [0, 0, 0, 0]
    problems_seen = 0
    for seed in range(args.seed, args.seed + args.runs):
        summary, pairs, problems, shown = run_seed(binary, args.build, seed)
        for line in shown:
            print(line)
        for line in problems:
            print(line)
        problems_seen += len(problems)

        # Every pair row must be present and reached at each distance
        missing = [f"{label} {distance + 1} apart" for label, counts in pairs
                   for distance, count in enumerate(counts) if count == 0]
        if len(pairs) != PAIR_ROWS:
            problems.append(f"{len(pairs)} pair rows instead of {PAIR_ROWS}")
        for item in missing:
            print(f"unreached: {item}")
        if problems or missing or summary[0] != "PASS":
            failed.append(seed)
        if summary is not None:
            totals = [total + int(count) for total, count in zip(totals, summary[3:7])]

    elapsed = f"build {built - start:.0f} s, run {time.time() - built:.1f} s"
    revision = "restart revision" if eco else "base revision"
    if failed:
        verdict(False, f"{revision}, seed(s) {', '.join(str(seed) for seed in failed)} of "
                       f"{args.runs} failed, {elapsed}")
    verdict(True, f"{revision}, {args.runs} seed(s) from {args.seed}, {totals[0]} updates, "
                  f"{totals[1]} ages, {totals[2]} queries checked, {elapsed}")


if __name__ == "__main__":
    main()
