#!/usr/bin/env python3
"""RTL comparison with the frozen RTL"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]

ICG_MODEL = "tb/models/ICGx1_ASAP7_75t_R.sv"
COMPARE_FILES = ["tests/compare/doq_compare_monitor.sv", "tests/compare/doq_compare_top.sv"]
COMPARE_TOP = "doq_compare_top"
SPEC = design["spec"]
UNCOMPARED = {"scan_out"}
LANED = {"iss_data": "iss_valid", "rel_tag": "rel_valid"}
ISSUE_FIELDS = [("op", 0, 128), ("operand 0", 128, 64), ("operand 1", 192, 64)]
MIN_CYCLES = 1000
BUILD_JOBS = 4

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--derivative", required=True, help="folder with the derivative's copy of the RTL files")
parser.add_argument("--out", required=True, help="build folder")
parser.add_argument("--jobs", type=int, default=8, help="runs at a time, at most 8")
parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
args = parser.parse_args()
args.jobs = max(1, min(args.jobs, 8))
args.out = os.path.abspath(args.out)
start = time.monotonic()


def fail(message):
    print("compare: FAIL " + message, flush=True)
    print("COMPARE FAIL", flush=True)
    sys.exit(1)


# Read the outputs and their widths from the interface specification
def spec_outputs():
    text = open(os.path.join(root, SPEC)).read()
    rows = re.findall(r"^\s*\* - ``(\w+)``\n\s*- (in|out)\n\s*- (\d+)\n", text, re.M)
    outputs = {name: int(width) for name, direction, width in rows if direction == "out"}
    if not outputs:
        fail("no output ports found in %s" % SPEC)
    return outputs


outputs = spec_outputs()
compared = {name: width for name, width in outputs.items() if name not in UNCOMPARED}

# Check the trace fields against the specification
monitor = open(os.path.join(root, COMPARE_FILES[0])).read()
header_match = re.search(r'"(fields [^"\\]*)\\n"', monitor)
if not header_match:
    fail("no trace header in %s" % COMPARE_FILES[0])
header = header_match.group(1)
fields = []
for token in header.split()[3:]:
    name, width = token.split(":")
    fields.append((name, int(width)))
if dict(fields) != compared:
    fail("trace fields %s differ from the specification's outputs %s" % (dict(fields), compared))
for data, valid in LANED.items():
    if compared[data] % compared[valid]:
        fail("%s of %d bits does not split into %d lanes" % (data, compared[data], compared[valid]))
print("compare: %d outputs of %s compared, %s left out" % (len(compared), SPEC, ", ".join(sorted(UNCOMPARED))),
      flush=True)

# Find the sources
if shutil.which("verilator") is None:
    fail("verilator is not on PATH")
frozen_files = [os.path.join(root, name) for name in design["files"]]
derivative_files = [os.path.join(os.path.abspath(args.derivative), os.path.basename(name)) for name in design["files"]]
bench_files = [os.path.join(root, name) for name in [ICG_MODEL] + bench["files"] + COMPARE_FILES]
for name in frozen_files + derivative_files + bench_files:
    if not os.path.isfile(name):
        fail("missing source %s" % name)
changed = [copy for name, copy in zip(frozen_files, derivative_files) if open(name).read() != open(copy).read()]
print("compare: derivative in %s, %d of %d files changed" % (args.derivative, len(changed), len(frozen_files)),
      flush=True)
if not changed:
    fail("the derivative's files equal the frozen RTL")


# Build one side with the bench's simulator command
def build(side, files):
    folder = os.path.join(args.out, side)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(BUILD_JOBS),
               "--top-module", COMPARE_TOP, "-Mdir", os.path.join(folder, "obj"), "-o", "bench",
               bench_files[0]] + files + bench_files[1:]
    began = time.monotonic()
    built = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(folder, "build.log"), "w").write(built.stdout)
    binary = os.path.join(folder, "obj", "bench")
    good = built.returncode == 0 and os.path.isfile(binary)
    print("compare: built %-10s %s %5.1f s" % (side, "pass" if good else "FAIL", time.monotonic() - began), flush=True)
    if not good:
        print(built.stdout[-3000:], flush=True)
    return binary if good else None


# Run one entry and judge its log
# Runs go on past a failed assertion (+verilator+error+limit), so that a gate with a wrong enable
# shows both as the assertion and as the first output mismatch, and either one fails the check.
def run(side, binary, entry):
    name = entry.replace("+", "").replace(" ", ",")
    folder = os.path.join(args.out, side)
    trace = os.path.join(folder, name + ".trace")
    if os.path.exists(trace):
        os.remove(trace)
    command = [binary, "+compare_trace=" + trace, "+verilator+error+limit+1000"]
    command += entry.split() + ["+period_ns=%g" % period]
    problems = []
    try:
        done = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=args.timeout)
        output = done.stdout
        code = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = None
        problems.append("time-out after %d s" % args.timeout)
    open(os.path.join(folder, name + ".log"), "w").write(output)
    lines = [line for line in output.strip().splitlines() if not line.startswith("- ")]
    assertions = sum(1 for line in lines if "Assertion failed" in line)
    errors = sum(1 for line in lines if line.startswith("%Error") or "%Error:" in line) - assertions
    if code is not None and code != 0:
        problems.append("exit %d" % code)
    if "BENCH FAIL" in output:
        problems.append("BENCH FAIL")
    elif not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("no BENCH PASS at the end")
    if assertions:
        problems.append("%d failed assertions" % assertions)
    if errors > 0:
        problems.append("%d errors" % errors)
    ends = [int(found.group(1)) for found in (re.match(r"^\[(\d+)\] ops issued", line) for line in lines) if found]
    return {"side": side, "name": name, "trace": trace, "problems": problems, "end": ends[-1] if ends else None}


# Read a trace into a list of value rows
# A short trace is still compared as far as it goes, because a run that the bench stops early
# should show its first mismatch too; only a trace that cannot be read is not compared.
def read_trace(result):
    rows = []
    if not os.path.isfile(result["trace"]):
        return None, ["no trace"]
    with open(result["trace"]) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            return None, ["trace header %r" % first[:80]]
        widths = [(width + 3) // 4 for name, width in fields]
        for number, line in enumerate(handle):
            tokens = line.split()
            if len(tokens) != 2 + len(fields) or tokens[0] != str(number) or not tokens[1].isdigit():
                return None, ["unparsed trace line %d: %r" % (number + 2, line[:80])]
            for token, width in zip(tokens[2:], widths):
                if len(token) != width or re.fullmatch(r"[0-9a-f]+", token) is None:
                    return None, ["unparsed value %r in trace line %d" % (token[:40], number + 2)]
            rows.append(tokens[1:])
    if not rows:
        return None, ["empty trace"]
    problems = []
    if len(rows) < MIN_CYCLES:
        problems.append("short trace of %d cycles" % len(rows))
    if result["end"] is None:
        problems.append("no end cycle in the run's log")
    elif int(rows[-1][0]) != result["end"]:
        problems.append("trace ends at bench cycle %s, the run at %d" % (rows[-1][0], result["end"]))
    return rows, problems


# Compare one cycle field by field
position = {name: index + 1 for index, (name, width) in enumerate(fields)}


def compare_cycle(frozen, derivative):
    values = {}
    for name, width in fields:
        values[name] = (int(frozen[position[name]], 16), int(derivative[position[name]], 16))
    masked = False
    for name, width in fields:
        if name in LANED:
            continue
        left, right = values[name]
        if left == right:
            continue
        if width == 1:
            return "%s frozen %d derivative %d" % (name, left, right), masked
        bit = ((left ^ right) & -(left ^ right)).bit_length() - 1
        return "%s[%d] frozen %d derivative %d" % (name, bit, (left >> bit) & 1, (right >> bit) & 1), masked
    for name, valid in LANED.items():
        lanes = compared[valid]
        size = compared[name] // lanes
        left, right = values[name]
        for lane in range(lanes):
            left_lane = (left >> (size * lane)) & ((1 << size) - 1)
            right_lane = (right >> (size * lane)) & ((1 << size) - 1)
            if left_lane == right_lane:
                continue
            if not (values[valid][0] >> lane) & 1:
                masked = True
                continue
            parts = ISSUE_FIELDS if name == "iss_data" else [("tag", 0, size)]
            for part, low, bits in parts:
                left_part = (left_lane >> low) & ((1 << bits) - 1)
                right_part = (right_lane >> low) & ((1 << bits) - 1)
                if left_part != right_part:
                    digits = (bits + 3) // 4
                    return "%s[%d] %s frozen %0*x derivative %0*x" % (name, lane, part, digits, left_part, digits,
                                                                        right_part), masked
    return None, masked


def compare(frozen, derivative):
    frozen_rows, frozen_errors = read_trace(frozen)
    derivative_rows, derivative_errors = read_trace(derivative)
    problems = ["frozen: " + text for text in frozen["problems"] + frozen_errors]
    problems += ["derivative: " + text for text in derivative["problems"] + derivative_errors]
    first = None
    differing = 0
    masked_cycles = 0
    cycles = 0
    if frozen_rows is not None and derivative_rows is not None:
        if len(frozen_rows) != len(derivative_rows):
            problems.append("traces of %d and %d cycles" % (len(frozen_rows), len(derivative_rows)))
        cycles = min(len(frozen_rows), len(derivative_rows))
        for cycle in range(cycles):
            left = frozen_rows[cycle]
            right = derivative_rows[cycle]
            if left == right:
                continue
            if left[0] != right[0]:
                found = "bench_cycle frozen %s derivative %s" % (left[0], right[0])
                masked = False
            else:
                found, masked = compare_cycle(left, right)
            masked_cycles += masked
            if found is None:
                continue
            differing += 1
            if first is None:
                first = "cycle %d (bench cycle %s): %s" % (cycle, left[0], found)
    return cycles, first, differing, masked_cycles, problems


# Build both sides
os.makedirs(args.out, exist_ok=True)
print("compare: building the frozen and the derivative's RTL in %s" % args.out, flush=True)
with ThreadPoolExecutor(max_workers=2) as pool:
    frozen_build = pool.submit(build, "frozen", frozen_files)
    derivative_build = pool.submit(build, "derivative", derivative_files)
    binaries = {"frozen": frozen_build.result(), "derivative": derivative_build.result()}
if None in binaries.values():
    fail("a build failed, nothing was compared")

# Run every entry on both sides
entries = bench["plusargs"]
print("compare: %d runs on each side, %d at a time, +period_ns=%g" % (len(entries), args.jobs, period), flush=True)
results = {}
passed = 0
mismatched = 0
failed = 0
total_cycles = 0
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    futures = [pool.submit(run, side, binaries[side], entry) for entry in entries for side in ("frozen", "derivative")]
    for future in as_completed(futures):
        result = future.result()
        results.setdefault(result["name"], {})[result["side"]] = result
        pair = results[result["name"]]
        if len(pair) < 2:
            continue
        cycles, first, differing, masked_cycles, problems = compare(pair["frozen"], pair["derivative"])
        total_cycles += cycles
        note = ", %d cycles differ only under a low valid" % masked_cycles if masked_cycles else ""
        if first:
            mismatched += 1
            print("compare: %-24s %6d cycles MISMATCH at %s, %d cycles differ%s" % (result["name"], cycles, first,
                                                                                   differing, note), flush=True)
        elif not problems:
            passed += 1
            print("compare: %-24s %6d cycles same%s" % (result["name"], cycles, note), flush=True)
        else:
            print("compare: %-24s %6d cycles no mismatch%s" % (result["name"], cycles, note), flush=True)
        if problems:
            failed += 1
            print("compare: %-24s FAIL %s" % (result["name"], "; ".join(problems)), flush=True)

# Summarize
print("compare: %d runs, %d same, %d with a mismatch, %d failed, %d cycles compared, %.1f s" % (
    len(entries), passed, mismatched, failed, total_cycles, time.monotonic() - start), flush=True)
if passed != len(entries) or mismatched or failed:
    print("COMPARE FAIL", flush=True)
    sys.exit(1)
print("COMPARE PASS", flush=True)
