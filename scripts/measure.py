#!/usr/bin/env python3
"""Block targets from layout and bench figures"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORTS = os.path.join(ROOT, "build", "pnr", "reports", "asap7", "doq", "base")
NUMBER = r"(-?\d+(?:\.\d+)?)"

UTILIZATION_PCT = 52.0
# The routed core is held within two points of the target, the margin that the floorplan check allows above it.
UTILIZATION_TOLERANCE = 2.0
SLVT_MAX_PCT = 32.0
# The base revision stays under 29% so that an ECO round touching 3% of instances keeps the limit.
SLVT_BASE_PCT = 29.0
LATENCY_MAX_CYCLES = 5
STALL_MAX_PCT = 2.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--layout", default=os.path.join(REPORTS, "6_final_checks.rpt"), help="routed layout figures")
parser.add_argument("--clock", default=os.path.join(REPORTS, "6_final_clock.rpt"), help="routed clock report")
parser.add_argument("--bench", default=os.path.join(ROOT, "build", "bench", "test=workload,seed=1.log"),
                    help="sustained workload log")
parser.add_argument("--output", default=os.path.join(ROOT, "build", "measure", "figures.txt"))
parser.add_argument("--revision", choices=("base", "eco", "1200", "compact", "lp", "lp1100"), default="base",
                    help="the ECO revisions (eco at 1.25 ns, 1200 at 1.20 ns) have no aim below the SLVT limit; "
                         "the compact, low-power and speed derivatives keep the base's")
parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE,
                    help="points around the target; the derivatives, on outlines derived from routed content, "
                         "are held to 0.3")
args = parser.parse_args()

lines = []
failures = 0
texts = {}


def shown(path):
    relative = os.path.relpath(path)
    return os.path.abspath(path) if relative.startswith("..") else relative


def record(name, value, limit, passed, path):
    global failures
    line = f"{name:<24} {value:>8} {limit:<6} {'pass' if passed else 'FAIL'} {shown(path)}"
    print(line, flush=True)
    lines.append(line)
    failures += not passed


def measure(name, path, pattern, limit, test, value=lambda match: float(match[1])):
    if path not in texts:
        texts[path] = open(path).read() if os.path.isfile(path) else None
    match = re.search(pattern, texts[path] or "", re.M)
    if match is None:
        record(name, "missing", limit, False, path)
        return
    figure = value(match)
    record(name, f"{figure:g}" if isinstance(figure, float) else figure, limit, test(figure), path)


# Read the routed layout
measure("utilization_pct", args.layout, rf"^utilization_pct {NUMBER}$",
        f"{UTILIZATION_PCT:g}+-{args.utilization_tolerance:g}",
        lambda figure: abs(figure - UTILIZATION_PCT) <= args.utilization_tolerance + 1e-9)
measure("slvt_pct", args.layout, rf"^slvt_pct {NUMBER}$", f"<={SLVT_MAX_PCT:g}",
        lambda figure: figure <= SLVT_MAX_PCT)
if args.revision in ("base", "compact", "lp", "lp1100"):
    measure("slvt_base_pct", args.layout, rf"^slvt_pct {NUMBER}$", f"<{SLVT_BASE_PCT:g}",
            lambda figure: figure < SLVT_BASE_PCT)
else:
    print(f"{'slvt_base_pct':<24} not judged for an ECO revision, which is held to slvt_pct alone", flush=True)

# Read the clock tree at both corners
# Insertion delay is the mean register clock arrival, and skew is the spread from the earliest to the latest.
for corner in ("slow", "fast"):
    pattern = rf"^{corner}\s+registers \d+ mean {NUMBER} min {NUMBER} max {NUMBER} ps$"
    measure(f"clock_insertion_{corner}_ps", args.clock, pattern, "report", lambda figure: True)
    measure(f"clock_skew_{corner}_ps", args.clock, pattern, "report", lambda figure: True,
            lambda match: round(float(match[3]) - float(match[2]), 3))

# Read the sustained workload
measure("workload_bench", args.bench, r"^BENCH (PASS|FAIL)$", "PASS", lambda figure: figure == "PASS",
        lambda match: match[1])
measure("capture_latency", args.bench, rf"^FIGURE capture_latency {NUMBER}$", f"<={LATENCY_MAX_CYCLES}",
        lambda figure: figure <= LATENCY_MAX_CYCLES)
measure("issue_latency", args.bench, rf"^FIGURE issue_latency {NUMBER}$", f"<={LATENCY_MAX_CYCLES}",
        lambda figure: figure <= LATENCY_MAX_CYCLES)
measure("insert_stall_pct", args.bench, rf"^FIGURE insert_stall_pct {NUMBER}$", f"<{STALL_MAX_PCT:g}",
        lambda figure: figure < STALL_MAX_PCT)

# Write the figures
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"measure: {failures} of {len(lines)} targets failed, figures in {shown(args.output)}")
sys.exit(1 if failures else 0)
