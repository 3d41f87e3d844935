#!/usr/bin/env python3
# ============================================================================
# xstate_sim.py
# Four-state reset simulation of the engine RTL
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORE_HALF_PERIOD_NS = 0.588
APB_HALF_PERIOD_NS = 5.0
RESET_APB_CYCLES = 6

PORT_PATTERN = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)")
DIAGNOSTIC_PATTERN = re.compile(r"^(\S+?):(\d+): (error|sorry): (.*)$")

# Icarus prints this for every part select in an always_comb, and the
# process only becomes more sensitive than it needs to be.
HARMLESS_SORRY = "constant selects in always_* processes are not fully supported"


def verdict(passed, detail):
    print(f"CHECK {'PASS' if passed else 'FAIL'} xstate srs_engine ({detail})")
    sys.exit(0 if passed else 1)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def prepare_rtl(build, patches):
    if not patches:
        return os.path.join(ROOT, "rtl")
    copy = os.path.join(build, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print(result.stderr.strip())
            verdict(False, f"patch {patch} does not apply")
    return os.path.join(copy, "rtl")


def read_ports(path):
    ports = []
    with open(path) as source:
        for line in source:
            match = PORT_PATTERN.match(line)
            if match:
                direction, width, name = match.groups()
                ports.append((direction, width or "", name))
    if not ports:
        verdict(False, f"no ports read from {path}")
    return ports


def partition_instances(engine_path):
    with open(engine_path) as source:
        text = source.read()
    instances = re.findall(r"^\s*(srs_lane|srs_tracker)\s+(\w+)\s*\(", text, re.MULTILINE)
    if not any(module == "srs_lane" for module, _ in instances) or \
            not any(module == "srs_tracker" for module, _ in instances):
        verdict(False, f"no lane or tracker instance found in {engine_path}")
    return instances


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# One-bit outputs are the control outputs. Wider outputs carry data, and an
# unknown bit in them is printed as a note only.
def split_outputs(ports, prefix):
    control = []
    data = []
    for direction, width, name in ports:
        if direction != "output" or name == "scan_out":
            continue
        (data if width else control).append(prefix + name)
    return control, data


def write_testbench(path, engine_ports, instances, rtl):
    control, data = split_outputs(engine_ports, "dut.")
    for module, instance in instances:
        ports = read_ports(os.path.join(rtl, "lane" if module == "srs_lane" else "tracker",
                                        module + ".sv"))
        more_control, more_data = split_outputs(ports, f"dut.{instance}.")
        control += more_control
        data += more_data

    lines = ["`timescale 1ns/1ps", "", "module srs_xstate_tb;", ""]
    for direction, width, name in engine_ports:
        if direction == "input":
            lines.append(f"    logic {width} {name} = '0;")
        else:
            lines.append(f"    logic {width} {name};")
    lines += [
        "",
        f"    logic [{len(control) - 1}:0] reported = '0;",
        "    int unknown_count = 0;",
        "    int samples = 0;",
        "",
        f"    always #{CORE_HALF_PERIOD_NS} clk = ~clk;",
        f"    always #{APB_HALF_PERIOD_NS} pclk = ~pclk;",
        "",
        "    srs_engine dut (.*);",
        "",
        "    task automatic check_control;",
    ]
    for index, name in enumerate(control):
        lines += [
            f"        if ($isunknown({name}) && !reported[{index}]) begin",
            f"            $display(\"XSTATE UNKNOWN {name} %b %0t\", {name}, $time);",
            f"            reported[{index}] = 1'b1;",
            "            unknown_count++;",
            "        end",
        ]
    lines += ["        samples++;", "    endtask", "", "    task automatic note_data;"]
    for name in data:
        lines += [f"        if ($isunknown({name})) $display(\"XSTATE DATA {name} %b\", {name});"]
    lines += [
        "    endtask",
        "",
        "    initial begin",
        f"        repeat ({RESET_APB_CYCLES}) @(posedge pclk);",
        "        #1;",
        "        rst_n = 1'b1;",
        "        presetn = 1'b1;",
        "        repeat (`CORE_CYCLES) begin",
        "            @(negedge clk);",
        "            check_control();",
        "        end",
        "        note_data();",
        f"        $display(\"XSTATE CHECKED {len(control)} %0d %0d\", samples, unknown_count);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return control


# ----------------------------------------------------------------------------
# Compilation
# ----------------------------------------------------------------------------
def source_line(path, number):
    try:
        with open(path) as source:
            return source.readlines()[number - 1].strip()
    except (OSError, IndexError):
        return "(source line not readable)"


def compile_design(build, rtl, bench, cycles):
    sources = [bench]
    for folder in ("common", "lane", "tracker", "top"):
        sources += sorted(glob.glob(os.path.join(rtl, folder, "*.sv")))
    sources += sorted(glob.glob(os.path.join(ROOT, "macros", "*.v")))
    sources.append(os.path.join(ROOT, "scripts", "icg_cell.v"))

    image = os.path.join(build, "xstate.vvp")
    command = ["iverilog", "-g2012", f"-DCORE_CYCLES={cycles}", "-s", "srs_xstate_tb",
               "-I", os.path.join(rtl, "lane"), "-o", image] + sources
    print("run: " + " ".join(os.path.relpath(word, ROOT) if word.startswith(ROOT) else word
                             for word in command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        verdict(False, "iverilog not found")
    except subprocess.TimeoutExpired:
        verdict(False, "iverilog timed out")
    with open(os.path.join(build, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)

    if result.returncode == 0:
        return image

    # Each construct is refused once for every instance, and is listed once.
    constructs = {}
    for line in (result.stdout + result.stderr).splitlines():
        match = DIAGNOSTIC_PATTERN.match(line)
        if match is None or HARMLESS_SORRY in line:
            continue
        path, number, kind, message = match.groups()
        key = (os.path.relpath(path, ROOT), int(number), kind, message)
        constructs[key] = constructs.get(key, 0) + 1
    for (path, number, kind, message), count in sorted(constructs.items()):
        print(f"ICARUS {path}:{number}: {kind}: {message} ({count}x)\n"
              f"    {source_line(os.path.join(ROOT, path), number)}")
    if not constructs:
        print((result.stdout + result.stderr).strip()[-2000:])
    verdict(False, f"Icarus cannot compile the RTL, {len(constructs)} construct(s) refused")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(image, build, control, cycles):
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True,
                                timeout=600, cwd=build)
    except subprocess.TimeoutExpired:
        verdict(False, "simulation timed out")
    output = result.stdout + result.stderr
    with open(os.path.join(build, "simulation.log"), "w") as log:
        log.write(output)

    unknown = []
    data = []
    summary = None
    unparsed = []
    for line in output.splitlines():
        words = line.split()
        if line.startswith("XSTATE UNKNOWN") and len(words) == 5:
            unknown.append((words[2], words[3], words[4]))
        elif line.startswith("XSTATE DATA") and len(words) == 4:
            data.append(words[2])
        elif line.startswith("XSTATE CHECKED") and len(words) == 5:
            summary = [int(word) for word in words[2:]]
        elif re.match(r"^\S+:\d+: \$finish called at", line) or not line.strip():
            continue
        else:
            unparsed.append(line)

    for line in unparsed:
        print("UNPARSED " + line)
    for name, value, time_ps in unknown:
        print(f"UNKNOWN {name} = {value} at {int(time_ps) / 1000:.3f} ns")
    for name in data:
        print(f"note: data output {name} holds unknown bits, not judged")

    if result.returncode != 0 or summary is None:
        verdict(False, f"simulation ended without its summary, exit code {result.returncode}")
    signals, samples, unknown_count = summary
    if unparsed:
        verdict(False, f"{len(unparsed)} unparsed simulator line(s)")
    if signals != len(control) or samples != cycles or unknown_count != len(unknown):
        verdict(False, f"summary {summary} does not match {len(control)} outputs, "
                       f"{cycles} cycles, {len(unknown)} reported")
    if unknown:
        verdict(False, f"{len(unknown)} of {signals} control outputs unknown after reset")
    verdict(True, f"{signals} control outputs known over {samples} core cycles after reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "xstate"))
    parser.add_argument("--patch", action="append", default=[],
                        help="patch applied to a copy of rtl/, may be repeated")
    parser.add_argument("--cycles", type=int, default=200)
    args = parser.parse_args()

    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    rtl = prepare_rtl(args.build, args.patch)
    engine_path = os.path.join(rtl, "top", "srs_engine.sv")
    engine_ports = read_ports(engine_path)
    instances = partition_instances(engine_path)

    bench = os.path.join(args.build, "srs_xstate_tb.sv")
    control = write_testbench(bench, engine_ports, instances, rtl)
    print(f"read: {len(control)} control outputs of srs_engine and "
          f"{', '.join(instance for _, instance in instances)}")

    image = compile_design(args.build, rtl, bench, args.cycles)
    simulate(image, args.build, control, args.cycles)


if __name__ == "__main__":
    main()
