#!/usr/bin/env python3
"""Testbench runs"""
import argparse
import json
import os
import subprocess
import sys
import time
import tomllib

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json", help="design description, from the project's root")
parser.add_argument("--out", default=os.path.join("build", "bench"), help="build and log folder, from the project's root")
parser.add_argument("--extra", help="sign-off settings whose [[extra_bench]] to run in place of the design's own bench")
args = parser.parse_args()
build = os.path.join(root, args.out)
design = json.load(open(os.path.join(root, args.design)))
bench = design["bench"]

# Take the second bench from the sign-off settings
if args.extra:
    extras = tomllib.load(open(os.path.join(root, args.extra), "rb")).get("extra_bench", [])
    if len(extras) != 1:
        print("bench: %s holds %d extra benches, not one" % (args.extra, len(extras)))
        sys.exit(1)
    bench = extras[0]
period = design["clocks"][0]["period_ns"]

# Build the bench
os.makedirs(build, exist_ok=True)
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", bench.get("timescale", "1ns/1ps"), "-j", "4",
           "--top-module", bench["top"], "-Mdir", os.path.join(build, "obj"), "-o", "bench",
           "tb/models/ICGx1_ASAP7_75t_R.sv"] + design["files"] + bench["files"]
print("bench: building", flush=True)
built = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
open(os.path.join(build, "build.log"), "w").write(built.stdout)
if built.returncode != 0:
    print(built.stdout[-3000:])
    print("0 passed, 1 failed")
    sys.exit(1)

# Run each entry
passed = 0
failed = 0
total = 0.0
for entry in bench["plusargs"]:
    name = entry.replace("+", "").replace(" ", ",")
    args = [os.path.join(build, "obj", "bench")] + entry.split() + ["+period_ns=%g" % period]
    start = time.monotonic()
    try:
        run = subprocess.run(args, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
        output = run.stdout
        code = run.returncode
    except subprocess.TimeoutExpired:
        output = "time-out\n"
        code = -1
    seconds = time.monotonic() - start
    total += seconds
    open(os.path.join(build, name + ".log"), "w").write(output)
    lines = [line for line in output.strip().splitlines() if not line.startswith("- ")]
    good = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    figures = [line for line in lines if line.startswith("FIGURE")]
    print("bench: %-28s %s %5.1f s %s" % (name, "pass" if good else "FAIL", seconds, " ".join(figures)), flush=True)
    if good:
        passed += 1
    else:
        failed += 1

print("%d passed, %d failed, %.1f s of runs" % (passed, failed, total))
sys.exit(1 if failed else 0)
