#!/usr/bin/env python3
"""Power by macro group and cell class"""

import argparse
import os
import re
import sys

MACRO = "fakeregfile_64x64"
MACROS = 24
MACRO_MW = 1.0
MACRO_GATE = re.compile(r"u_(capture\.g_write_gate|capture\.g_read_copy|queue\.g_way_gate)\[.*\.(u_icg|leaf_buffer)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--instances", required=True, help="per-instance power table of a sign-off run")
parser.add_argument("--activity", required=True, help="pin activity that the power was computed with")
parser.add_argument("--label", default="", help="name of the layout in the table")
parser.add_argument("--gates", action="store_true", help="list the enable duty of each of the 32 macro clock gates")
parser.add_argument("--estimate", type=float, help="estimate in mW that the total is set against")
parser.add_argument("--output", required=True)
args = parser.parse_args()

failures = []


def fail(message):
    print(f"power groups: FAIL {message}", flush=True)
    sys.exit(1)


for path in (args.instances, args.activity):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")

# Read the toggle rate of each macro clock pin
print(f"power groups: reading {args.activity}", flush=True)
rates = {}
enables = {}
pulses = {}
clock_rate = None
# The table of pin activities is followed by the code that applies it, which starts with a foreach.
with open(args.activity) as stream:
    for number, line in enumerate(stream, 1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line.strip())
        if match is None:
            fail(f"{args.activity}: line {number} is not an activity: {line.strip()[:80]!r}")
        name = match[1].replace("\\", "")
        if name.endswith(".wclk") or name.endswith(".rclk"):
            rates[name] = float(match[2])
        elif name == "clk":
            clock_rate = float(match[2])
        elif MACRO_GATE.match(name.rsplit(".", 1)[0]) and name.endswith(".u_icg.ENA"):
            enables[name[:-len(".u_icg.ENA")]] = float(match[3])
        elif MACRO_GATE.match(name.rsplit(".", 1)[0]) and name.endswith(".u_icg.GCLK"):
            pulses[name[:-len(".u_icg.GCLK")]] = float(match[2])
    else:
        fail(f"{args.activity}: the table has no end")

if args.gates:
    if clock_rate is None or clock_rate <= 0:
        fail(f"{args.activity}: no activity on clk")
    if len(enables) != 32 or set(enables) != set(pulses):
        fail(f"found enables of {len(enables)} and gated clocks of {len(pulses)} macro clock gates, expected 32 each")

# Add up the instances by group
# The macro's internal power is the energy of its clock pins, so it is split between the write
# and the read clock by their toggle rates.
print(f"power groups: reading {args.instances}", flush=True)
groups = {}
counts = {}
macros = 0


def add(group, watts, count=1):
    groups[group] = groups.get(group, 0.0) + watts
    counts[group] = counts.get(group, 0) + count


with open(args.instances) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances}: unexpected header {header}")
    for number, line in enumerate(stream, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{args.instances}: line {number} has {len(fields)} fields")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{args.instances}: line {number} has a field that is not a number")
        if re.match(r"(FILLER|DECAP|TAPCELL)", cell) and total == 0.0:
            continue
        if cell == MACRO:
            macros += 1
            unit = "capture" if name.startswith("u_capture.") else "queue" if name.startswith("u_queue.") else None
            if unit is None:
                fail(f"{name}: a macro outside the capture store and the queue")
            write = rates.get(f"{name}.wclk")
            read = rates.get(f"{name}.rclk")
            if write is None or read is None:
                fail(f"{name}: no activity on its clock pins")
            share = write / (write + read) if write + read > 0 else 0.5
            add(f"{unit} macros, write clock", internal * share)
            add(f"{unit} macros, read clock", internal * (1 - share))
            add("macros, leakage and data pins", leakage + switching)
        elif MACRO_GATE.match(name):
            add("macro clock gates and leaf buffers", total)
        elif cell.startswith("ICG"):
            add("register clock gates", total)
        elif name.startswith("clkbuf_") or name.startswith("clkload"):
            add("clock tree buffers", total)
        else:
            add("other standard cells", total)

if macros != MACROS:
    fail(f"found {macros} macros, expected {MACROS}")
add("macros, the specification's 1.0 mW each", MACROS * MACRO_MW / 1000.0, 0)

# Write the table
order = ["capture macros, write clock", "capture macros, read clock", "queue macros, write clock",
         "queue macros, read clock", "macros, leakage and data pins", "macros, the specification's 1.0 mW each",
         "macro clock gates and leaf buffers", "register clock gates", "clock tree buffers", "other standard cells"]
lines = [f"# power by group{' of ' + args.label if args.label else ''}, mW, from {args.instances}",
         f"{'group':<42} {'mW':>9} {'instances':>10}"]
for group in order:
    lines.append(f"{group:<42} {groups.get(group, 0.0) * 1000:>9.2f} {counts.get(group, 0):>10}")
macro_mw = sum(groups.get(group, 0.0) for group in order[:6]) * 1000
cell_mw = sum(groups.get(group, 0.0) for group in order[6:]) * 1000
lines.append(f"{'macros':<42} {macro_mw:>9.2f}")
lines.append(f"{'standard cells':<42} {cell_mw:>9.2f}")
lines.append(f"{'total':<42} {macro_mw + cell_mw:>9.2f}")
if args.estimate is not None:
    total = macro_mw + cell_mw
    lines.append(f"{'estimate':<42} {args.estimate:>9.2f}")
    lines.append(f"{'total less the estimate':<42} {total - args.estimate:>9.2f}")

# List each macro clock gate's enable duty and its clock pulses a cycle
if args.gates:
    lines.append("# macro clock gates: enable duty, and pulses of the gated clock a cycle")
    lines.append(f"{'gate':<56} {'enable':>7} {'pulses':>7}")
    kinds = {}
    for gate in sorted(enables):
        duty = enables[gate]
        pulse = pulses[gate] / clock_rate
        lines.append(f"{gate:<56} {duty:>7.4f} {pulse:>7.4f}")
        kind = ("capture write" if ".g_write_gate[" in gate else "capture read" if ".g_read_copy[" in gate
                else "queue write" if gate.endswith("u_write_gate") else "queue read")
        kinds.setdefault(kind, []).append(duty)
    for kind in ("capture write", "capture read", "queue write", "queue read"):
        duties = kinds.get(kind, [])
        if not duties:
            fail(f"no {kind} gate")
        lines.append(f"{kind + ' gates, ' + str(len(duties)):<56} {min(duties):>7.4f} {max(duties):>7.4f}  (least and most enable duty)")
print("\n".join(lines))
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"power groups: table in {args.output}")
