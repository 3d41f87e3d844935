#!/usr/bin/env python3
# ============================================================================
# unit_sim.py
# Shared steps of the unit check runners
# ============================================================================

import os
import re
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_JOBS = 4


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def prepare_rtl(build, patches, fail):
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
            fail(f"patch {patch} does not apply")
    return os.path.join(copy, "rtl")


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def check_verilator(fail):
    try:
        result = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=60)
    except (FileNotFoundError, subprocess.TimeoutExpired):
        fail("verilator not found")
    match = re.match(r"Verilator (\d+)\.(\d+)", result.stdout)
    if result.returncode != 0 or match is None or int(match.group(1)) != 5:
        fail(f"Verilator 5 needed, found {result.stdout.strip() or 'none'}")
    print(f"tool: {result.stdout.strip()}")


def build_bench(folder, top, sources, options, timeout, fail, label):
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    os.makedirs(folder, exist_ok=True)

    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS),
               "--top-module", top, "--Mdir", objects,
               "-Wno-fatal", "-Wno-lint", "-Wno-style"] + options + sources
    print("run: " + " ".join(word.replace(ROOT + os.sep, "") for word in command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("verilator not found")
    except subprocess.TimeoutExpired:
        fail(f"verilator build {label}timed out")
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(result.stdout + result.stderr)

    binary = os.path.join(objects, "V" + top)
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.startswith("%Error")]
        for line in (errors or (result.stdout + result.stderr).strip().splitlines())[-20:]:
            print(line)
        fail(f"build {label}failed, exit code {result.returncode}")
    return binary
