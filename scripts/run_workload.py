#!/usr/bin/env python3
"""Sustained workload over seeds and write-buffer depths"""
import argparse
import json
import os
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]

DEPTH_FILE = "doq_result.sv"
DEPTH_LINE = "  localparam int DEPTH = 5;\n"
DEPTH_PARAMETER = "  parameter int DEPTH = `DOQ_BUFFER_DEPTH;\n"
ICG_MODEL = "tb/models/ICGx1_ASAP7_75t_R.sv"
FIGURES = ["insert_stall_pct", "capture_latency", "issue_latency", "issue_rate", "result_rate", "cycles"]
STALL_LIMIT = 2.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--cycles", type=int, default=50000, help="workload window of each run")
parser.add_argument("--seeds", type=int, default=8, help="seeds 1 to N")
parser.add_argument("--depths", type=int, nargs="+", default=[4, 5, 6],
                    help="write-buffer depths of the patched copies, 5 always among them")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--out", default=os.path.join(root, "build", "bench_long"))
args = parser.parse_args()
args.out = os.path.abspath(args.out)
args.depths = sorted(set(args.depths) | {5})
os.makedirs(args.out, exist_ok=True)


def verilate(name, sources, defines):
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(args.jobs),
               "--top-module", bench["top"], "-Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += ["+define+%s=%s" % item for item in defines.items()]
    command += [os.path.join(root, ICG_MODEL)] + sources
    command += [os.path.join(root, path) for path in bench["files"]]
    print("workload: building %s" % name, flush=True)
    built = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(folder, "build.log"), "w").write(built.stdout)
    if built.returncode != 0:
        print(built.stdout[-3000:])
        sys.exit("workload: build of %s failed, see %s" % (name, os.path.join(folder, "build.log")))
    return os.path.join(folder, "obj", "bench")


# Copy the RTL and turn the buffer depth into a parameter
def patched_copy(depth):
    folder = os.path.join(args.out, "depth%d" % depth)
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(copy)
    for path in design["files"]:
        shutil.copy(os.path.join(root, path), copy)
    target = os.path.join(copy, DEPTH_FILE)
    text = open(target).read()
    found = text.count(DEPTH_LINE)
    if found != 1:
        sys.exit("workload: %r found %d times in rtl/%s, expected once" % (DEPTH_LINE.strip(), found, DEPTH_FILE))
    open(target, "w").write(text.replace(DEPTH_LINE, DEPTH_PARAMETER))

    # Read the elaborated depth back from the parser's tree
    tree = os.path.join(folder, "tree")
    subprocess.run(["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "doq_result",
                    "-Mdir", tree, "+define+DOQ_BUFFER_DEPTH=%d" % depth, os.path.join(root, ICG_MODEL),
                    os.path.join(copy, "doq_clock_gate.sv"), target],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    values = []
    nodes = [json.load(open(os.path.join(tree, "Vdoq_result.tree.json")))]
    while nodes:
        node = nodes.pop()
        if isinstance(node, dict):
            if node.get("type") == "VAR" and node.get("name") == "DEPTH":
                values += [value.get("name") for value in node.get("valuep", [])]
            nodes += list(node.values())
        elif isinstance(node, list):
            nodes += node
    if values != ["32'sh%x" % depth]:
        sys.exit("workload: depth %d copy elaborates DEPTH as %s" % (depth, values))
    print("workload: depth %d copy elaborates doq_result with DEPTH = %d" % (depth, depth), flush=True)
    return [os.path.join(copy, os.path.basename(path)) for path in design["files"]]


def run(job):
    name, program, seed, extra = job
    log = os.path.join(args.out, name, "seed%d.log" % seed)
    command = [program, "+test=workload", "+seed=%d" % seed, "+window=%d" % args.cycles] + extra
    command += ["+period_ns=%g" % period]
    try:
        done = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=600)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", -1
    open(log, "w").write(output)
    lines = [line for line in output.strip().splitlines() if not line.startswith("- ")]
    good = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    if good and set(FIGURES) - set(figures):
        good = False
    return name, seed, good, figures, log


def describe(figures):
    return "stall %6.3f%%, capture %d, issue %d, issue rate %.3f, result rate %.3f, cycles %d" % tuple(
        figures[name] for name in FIGURES)


# Patch a copy for each depth, then build it and the frozen RTL
copies = {depth: patched_copy(depth) for depth in args.depths}
programs = {"frozen": (verilate("frozen", [os.path.join(root, path) for path in design["files"]], {}), [])}
for depth, sources in copies.items():
    programs["depth%d" % depth] = (verilate("depth%d" % depth, sources, {"DOQ_BUFFER_DEPTH": depth}),
                                   ["+buffer_depth=%d" % depth])

# Run every seed on every build
seeds = range(1, args.seeds + 1)
jobs = [(name, program, seed, extra) for name, (program, extra) in programs.items() for seed in seeds]
print("workload: %d runs of %d cycles, %d at a time" % (len(jobs), args.cycles, args.jobs), flush=True)
results = {}
failed = 0
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for name, seed, good, figures, log in pool.map(run, jobs):
        results[(name, seed)] = figures
        if good:
            print("workload: %-7s seed %d  %s" % (name, seed, describe(figures)), flush=True)
        else:
            failed += 1
            print("workload: %-7s seed %d  FAIL, see %s" % (name, seed, log), flush=True)
if failed:
    sys.exit("workload: %d runs failed" % failed)

# Compare the depth-5 copy with the frozen RTL
differ = [seed for seed in seeds if results[("depth5", seed)] != results[("frozen", seed)]]
if differ:
    sys.exit("workload: the depth 5 copy differs from the frozen RTL at seeds %s" % differ)
report = ["depth 5 copy and frozen RTL give identical figures at seeds 1 to %d" % args.seeds]

# Summarize each build over the seeds
report.append("%-7s %-16s %8s %8s %8s" % ("build", "figure", "mean", "min", "max"))
for name in programs:
    for figure in FIGURES[:-1]:
        values = [results[(name, seed)][figure] for seed in seeds]
        report.append("%-7s %-16s %8.3f %8.3f %8.3f" % (name, figure, statistics.mean(values), min(values), max(values)))
for depth in args.depths:
    worst = max(results[("depth%d" % depth, seed)]["insert_stall_pct"] for seed in seeds)
    under = sum(results[("depth%d" % depth, seed)]["insert_stall_pct"] < STALL_LIMIT for seed in seeds)
    report.append("depth %d: stall share under %g%% at %d of %d seeds, worst %.3f%%" %
                  (depth, STALL_LIMIT, under, args.seeds, worst))
for line in report:
    print("workload: " + line)
open(os.path.join(args.out, "summary.txt"), "w").write(
    "%d cycles a run, seeds 1 to %d, depths %s\n" % (args.cycles, args.seeds, args.depths) + "\n".join(report) + "\n")
