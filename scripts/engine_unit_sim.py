#!/usr/bin/env python3
# ============================================================================
# engine_unit_sim.py
# Engine checks of error counters, symbol pairing and reset release
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

import unit_sim

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_TIMEOUT_S = 900
RUN_TIMEOUT_S = 180
PROBLEM_PRINTS = 30

EVENTS = 9
PAIR_EVENTS = 9
PCLK_PERIOD_PS = 10000
PCLK_BINS = 10
CLK_BINS = 4
PCLK_BOUND = 3
CLK_BOUND = 7

# Core half period in ps and last access edge of each reset sweep. The slow
# sweep runs the core clock at 233 MHz, so that the seventh clk edge comes
# after the third pclk edge in most releases and sets the bound.
SWEEPS = {"nominal": (588, 6), "slow": (2150, 7)}
RUNS = [("counters", ["+mode=counters"]), ("pairing", ["+mode=pairing"])]
RUNS += [(name, ["+mode=reset", f"+sweep={name}", f"+core_half_ps={half}", f"+edges={edges}"])
         for name, (half, edges) in SWEEPS.items()]

EVENT_PATTERN = re.compile(r"^EVENT (\d+) occasion (\d+) lanes (\S+) conflicts (\d+) symbol \+(\d+)/(\d+) "
                           r"occ \+(\d+)/(\d+) cfg \+(\d+)/(\d+) status 0x([0-9a-f]+)/0x([0-9a-f]+)$")
PAIR_PATTERN = re.compile(r"^PAIR (\d+) (\S+) heads (\S+) drops (\S+)/(\S+) symbol \+(\d+)/1 "
                          r"reports (\S+)/(\S+) stray (\d+) status 0x([0-9a-f]+)/0x([0-9a-f]+)$")
TRIAL_PATTERN = re.compile(r"^TRIAL (\S+) (\d+) phase (\d+) (\d+) edge (\d+) clocks (\d+) bound (\d+) "
                           r"write (served|error|hung) read (served|error|hung) value ([0-9a-f]+) "
                           r"readback ([0-9a-f]+)$")
RESULT_PATTERN = re.compile(r"^RESULT (PASS|FAIL) mode (\S+) .*errors (\d+)$")
FINISH_PATTERN = re.compile(r"^- \S+:\d+: Verilog \$finish$")
KNOWN_PREFIXES = ("NOTE ", "ERROR ")


def verdict(passed, detail):
    print(f"CHECK {'PASS' if passed else 'FAIL'} engine_unit ({detail})")
    sys.exit(0 if passed else 1)


def fail(detail):
    verdict(False, detail)


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def build_bench(build, rtl):
    sources = [os.path.join(ROOT, "scripts", "engine_unit_tb.sv")]
    for folder in ("common", "lane", "tracker", "top"):
        sources += sorted(glob.glob(os.path.join(rtl, folder, "*.sv")))
    sources += sorted(glob.glob(os.path.join(ROOT, "macros", "*.v")))
    sources.append(os.path.join(ROOT, "scripts", "icg_cell.v"))
    options = ["-I" + os.path.join(rtl, "lane")]
    return unit_sim.build_bench(build, "engine_unit_tb", sources, options, BUILD_TIMEOUT_S, fail, "")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run_all(binary, build):
    """Runs the four modes side by side and returns their output by name."""
    processes = {}
    for name, arguments in RUNS:
        log = open(os.path.join(build, f"{name}.log"), "w")
        processes[name] = (subprocess.Popen([binary] + arguments + ["+verilator+quiet"], stdout=log,
                                            stderr=subprocess.STDOUT, cwd=build), log)

    deadline = time.time() + RUN_TIMEOUT_S
    outputs = {}
    problems = []
    for name, (process, log) in processes.items():
        try:
            code = process.wait(timeout=max(1.0, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
            problems.append(f"{name} run timed out after {RUN_TIMEOUT_S} s")
        log.close()
        if code not in (0, None):
            problems.append(f"{name} run exit code {code}")
        with open(os.path.join(build, f"{name}.log")) as text:
            outputs[name] = text.read()
    return outputs, problems


def parse(name, output, problems):
    events = {}
    pairs = {}
    trials = []
    results = []
    for line in output.splitlines():
        line = line.rstrip()
        event = EVENT_PATTERN.match(line)
        pair = PAIR_PATTERN.match(line)
        trial = TRIAL_PATTERN.match(line)
        result = RESULT_PATTERN.match(line)
        if event:
            events[int(event.group(1))] = event.groups()
            print(line)
        elif pair:
            pairs[int(pair.group(1))] = pair.groups()
            print(line)
        elif trial:
            trials.append(trial.groups())
        elif result:
            results.append(result.groups())
            print(line)
        elif line.startswith(KNOWN_PREFIXES):
            print(line)
        elif FINISH_PATTERN.match(line) or not line.strip():
            continue
        else:
            print(f"unparsed: {line}")
            problems.append(f"{name}: unparsed line")

    if len(results) != 1:
        problems.append(f"{name}: {len(results)} result lines instead of one")
    elif results[0][0] != "PASS":
        problems.append(f"{name}: bench reported {results[0][2]} errors")
    return events, pairs, trials


# ----------------------------------------------------------------------------
# Counters per start and per scan
# ----------------------------------------------------------------------------
def check_counters(events, problems):
    totals = [0, 0, 0]
    for number in range(EVENTS):
        if number not in events:
            problems.append(f"counters: event {number} never reached")
            continue
        fields = events[number]
        symbols, occasion, config = (int(fields[index]) for index in (4, 6, 8))
        wanted = (int(fields[5]), int(fields[7]), int(fields[9]))
        if (symbols, occasion, config) != wanted or fields[10] != fields[11]:
            problems.append(f"counters: event {number} (lanes {fields[2]}, {fields[3]} conflicts) gave "
                            f"SYMBOL_COUNT +{symbols}, OCC_ERR_COUNT +{occasion}, CFG_ERR_COUNT +{config}, "
                            f"STATUS 0x{fields[10]}, expected +{wanted[0]}, +{wanted[1]}, +{wanted[2]}, "
                            f"0x{fields[11]}")
        totals = [total + count for total, count in zip(totals, (symbols, occasion, config))]

    # The plan must hold starts and scans that tell the two rules apart
    several_lanes = [fields for fields in events.values() if fields[2].count(",") >= 1]
    several_conflicts = [fields for fields in events.values() if int(fields[3]) >= 2]
    if not several_lanes or not several_conflicts:
        problems.append("counters: no start with several lanes or no scan with several conflicts")
    return f"{len(events)} starts, SYMBOL_COUNT {totals[0]}, OCC_ERR_COUNT {totals[1]}, CFG_ERR_COUNT {totals[2]}"


# ----------------------------------------------------------------------------
# Symbol pairing
# ----------------------------------------------------------------------------
def check_pairing(pairs, problems):
    drops = 0
    for number in range(PAIR_EVENTS):
        if number not in pairs:
            problems.append(f"pairing: event {number} never reached")
            continue
        fields = pairs[number]
        name, heads = fields[1], fields[2]
        got_drops, want_drops = fields[3], fields[4]
        symbols = int(fields[5])
        got_reports, want_reports = fields[6], fields[7]
        stray = int(fields[8])
        if got_drops != want_drops:
            problems.append(f"pairing: event {number} ({name}, heads {heads}) dropped {got_drops} "
                            f"at ports 0 to 3, expected {want_drops}")
        if symbols != 1:
            problems.append(f"pairing: event {number} ({name}) gave SYMBOL_COUNT +{symbols}, expected +1")
        if got_reports != want_reports or stray != 0:
            problems.append(f"pairing: event {number} ({name}) gave {got_reports} reports of the kept "
                            f"symbols and {stray} of dropped ones, expected {want_reports} and 0")
        if fields[9] != fields[10]:
            problems.append(f"pairing: event {number} ({name}) STATUS 0x{fields[9]}, expected 0x{fields[10]}")
        drops += sum(int(count) for count in got_drops.split(","))
    return f"{len(pairs)} pairing events, {drops} drops"


# ----------------------------------------------------------------------------
# Access after the core reset is released
# ----------------------------------------------------------------------------
def check_reset(name, trials, problems):
    half, last_edge = SWEEPS[name]
    reached = set()
    served_clocks = {}
    refused_clocks = {}
    served_offsets = []
    refused_offsets = []
    bounds = set()
    for fields in trials:
        number = int(fields[1])
        pclk_phase, clk_phase, edge, clocks, bound = (int(value) for value in fields[2:7])
        write, read = fields[7], fields[8]
        value, readback = int(fields[9], 16), int(fields[10], 16)
        label = f"{name} trial {number} (pclk edge {edge}, {clocks} clk edges, bound edge {bound})"

        reached.add((pclk_phase * PCLK_BINS // PCLK_PERIOD_PS, clk_phase * CLK_BINS // (2 * half), edge))
        bounds.add(bound)
        if write == "served":
            served_clocks.setdefault(edge, []).append(clocks)
            served_offsets.append((edge - bound, edge, clocks, bound))
        else:
            refused_clocks.setdefault(edge, []).append(clocks)
            refused_offsets.append((edge - bound, edge, clocks, bound))

        if write == "hung":
            problems.append(f"{label}: write never ended")
        elif edge >= bound and write != "served":
            problems.append(f"{label}: write at or after the bound ended with pslverr")
        if read != "served":
            problems.append(f"{label}: read-back not served")
        elif write == "served" and readback != value:
            problems.append(f"{label}: served write of {value:07x} reads back {readback:07x}")
        elif write == "error" and readback != 0:
            problems.append(f"{label}: refused write of {value:07x} took effect")

    for pclk_bin in range(PCLK_BINS):
        for clk_bin in range(CLK_BINS):
            for edge in range(1, last_edge + 1):
                if (pclk_bin, clk_bin, edge) not in reached:
                    problems.append(f"{name}: release in pclk bin {pclk_bin}, clk bin {clk_bin}, access at "
                                    f"edge {edge} never reached")
    if name == "slow" and not any(bound > PCLK_BOUND for bound in bounds):
        problems.append("slow: the clk term never set the bound")

    print(f"TABLE {name}: core half period {half} ps, bound edge {'/'.join(str(b) for b in sorted(bounds))}")
    print(f"TABLE {'edge':>6} {'served':>7} {'refused':>8} {'fewest clk (served)':>20} {'most clk (refused)':>19}")
    for edge in range(1, last_edge + 1):
        served = served_clocks.get(edge, [])
        refused = refused_clocks.get(edge, [])
        print(f"TABLE {edge:6d} {len(served):7d} {len(refused):8d} {min(served) if served else '-':>20} "
              f"{max(refused) if refused else '-':>19}")

    if not served_offsets:
        problems.append(f"{name}: no access served")
        return f"{name} no access served"
    earliest = min(served_offsets)
    fewest = min(clocks for _, _, clocks, _ in served_offsets)
    latest = max(refused_offsets) if refused_offsets else None
    summary = (f"{name}: earliest served at pclk edge {earliest[1]} against bound edge {earliest[3]} "
               f"({earliest[0]:+d} edges), fewest clk edges before a served setup {fewest} "
               f"(bound {CLK_BOUND})")
    if latest is not None:
        summary += f", latest refused at pclk edge {latest[1]} against bound edge {latest[3]} ({latest[0]:+d})"
    print(f"MARGIN {summary}")
    return (f"{name} {len(trials)} accesses, earliest served edge {earliest[1]} of bound {earliest[3]}, "
            f"{fewest} clk edges")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "engine_unit"))
    parser.add_argument("--patch", action="append", default=[],
                        help="patch applied to a copy of rtl/, may be repeated")
    args = parser.parse_args()

    start = time.time()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    rtl = unit_sim.prepare_rtl(args.build, args.patch, fail)
    unit_sim.check_verilator(fail)
    binary = build_bench(args.build, rtl)
    built = time.time()

    outputs, problems = run_all(binary, args.build)
    details = []
    for name, _ in RUNS:
        events, pairs, trials = parse(name, outputs[name], problems)
        if name == "counters":
            details.append(check_counters(events, problems))
        elif name == "pairing":
            details.append(check_pairing(pairs, problems))
        else:
            details.append(check_reset(name, trials, problems))

    for problem in problems[:PROBLEM_PRINTS]:
        print(problem)
    if len(problems) > PROBLEM_PRINTS:
        print(f"... and {len(problems) - PROBLEM_PRINTS} more problems")
    elapsed = f"build {built - start:.0f} s, run {time.time() - built:.1f} s"
    if problems:
        verdict(False, f"{len(problems)} problem(s), {'; '.join(details)}, {elapsed}")
    verdict(True, f"{'; '.join(details)}, {elapsed}")


if __name__ == "__main__":
    main()
