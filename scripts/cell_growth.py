#!/usr/bin/env python3
"""Cell growth from synthesis to the routed layout"""

import argparse
import collections
import os
import re
import sys

EPILOG = """\
Each stage is a DEF given as LABEL=DEF, in flow order, the synthesized netlist first and the
routed layout last. A cell is classed by its master, by the name that the flow gave it and
by the stage in which that name first appears:

  Synthesized cells kept  names of the first stage, other than tie cells
  Tie cells               TIEHI and TIELO masters, from synthesis or added by the flow
  Port buffers            input*, output*, still under the names that port buffering gave
  Scan enable tree        scan_en_root_buffer, scan_en_branch_buffer_*, scan_en_leaf_buffer_*
  Scan output buffers     scan_out_buffer_*
  Clock tree              clkbuf_*, clkload*
  Macro clock leaf buffers  *.leaf_buffer, below the macro clock gates of the low-power derivative
  Repair in placement     rebuffer*, split* first seen before --timing-repair-from
  Slew, cap and fanout    load_slew*, wire*, max_cap*, max_length*, fanout*
  Setup repair, buffers   rebuffer*, split* first seen from --timing-repair-from on
  Setup repair, logic     remap*, clone*
  Hold                    hold*, by what they drive or where they start

A hold buffer is classed by the pins that it drives, traced through the buffers that the
flow added: a macro input pin first, then a scan input (SI, a scan_out buffer or port), then
by a start at an input port, and the rest last. Macros, taps, end caps, fill and decap are
listed but not counted, as the layout figures leave them out.

The script fails on a missing or unparsed file, on a cell that fits no class, on a master
that no LEF sizes, and when the count of the last stage differs from the 'cells N' line of
the figures report.
"""

MACRO_MASTERS = {"fakeregfile_64x64"}
ADDED_BY_FLOW = re.compile(r"^(hold|rebuffer|split|load_slew|wire|max_cap|max_length|fanout)\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

CLASSES = [
    ("synthesized", "Synthesized cells kept"),
    ("tie", "Tie cells"),
    ("port", "Port buffers"),
    ("scan_enable", "Scan enable tree"),
    ("scan_out", "Scan output buffers"),
    ("clock", "Clock tree"),
    ("macro_clock", "Macro clock leaf buffers"),
    ("placement_repair", "Repair in placement"),
    ("design_repair", "Slew, cap and fanout"),
    ("setup_buffers", "Setup repair, buffers"),
    ("setup_logic", "Setup repair, logic"),
    ("hold_macro", "Hold, macro inputs"),
    ("hold_scan", "Hold, scan paths"),
    ("hold_port", "Hold, input ports"),
    ("hold_other", "Hold, other"),
]
EXCLUDED = [
    ("macro", "Macros"),
    ("well_tap", "Well taps"),
    ("end_cap", "End caps"),
    ("fill", "Fill and decap"),
]
NAME_RULES = [
    (re.compile(r"^(input|output)\d+$"), "port"),
    (re.compile(r"^scan_en_(root_buffer|branch_buffer_\d+|leaf_buffer_\d+_\d+)$"), "scan_enable"),
    (re.compile(r"^scan_out_buffer_\d+$"), "scan_out"),
    (re.compile(r"^(clkbuf_\w+|clkload\d+)$"), "clock"),
    (re.compile(r"^u_(capture|queue)\.\S+_gate\S*\.leaf_buffer$"), "macro_clock"),
    (re.compile(r"^(load_slew|wire|max_cap|max_length|fanout)\d+$"), "design_repair"),
    (re.compile(r"^(remap|clone)\d+$"), "setup_logic"),
]


class InputError(Exception):
    pass


def read_net_line(nets, net, text, words):
    """Add the pins on one line of a DEF NETS section to nets; return the net whose pins go on."""
    # Take the pins up to the first option, and skip the routing
    if words[0] == "-":
        if len(words) < 2:
            raise InputError(f"unparsed net: {text}")
        net = nets.setdefault(words[1], [])
        text = text.split(None, 2)[2] if len(words) > 2 else ""
    elif words[0] in ("+", "NEW") or net is None:
        return None
    head = re.split(r"[+;]", text, maxsplit=1)
    net.extend(CONNECTION.findall(head[0]))
    return None if len(head) > 1 else net


def read_def(path):
    """Return the components (name to master) and the pins on each net."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    components = {}
    nets = {}
    declared = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS"):
                if len(words) < 2 or not words[1].isdigit():
                    raise InputError(f"{path}: unparsed section head: {text}")
                section = words[0]
                declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise InputError(f"{path}: unparsed component: {text}")
                components[words[1]] = words[2]
            elif section == "NETS":
                try:
                    net = read_net_line(nets, net, text, words)
                except InputError as error:
                    raise InputError(f"{path}: {error}")
    if section is not None:
        raise InputError(f"{path}: the {section} section has no end")
    for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != count:
            raise InputError(f"{path}: {section} declares {declared[section]} entries, {count} were read")
    return components, nets


def read_sizes(paths):
    """Return the area of each LEF macro in um2."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) > 3 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def scan_twin(master):
    return re.sub(r"^DFFHQNx(\d+)_", r"SDFHx\1_", master)


def flow_buffer(stage, name):
    return ADDED_BY_FLOW.match(name) and BUFFER_MASTER.match(stage.components.get(name, ""))


class Stage:
    def __init__(self, label, path):
        self.label = label
        self.components, self.nets = read_def(path)
        self.pin_net = collections.defaultdict(dict)
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.pin_net[instance][pin] = net

    def sinks(self, buffer):
        """Pins that a buffer drives, followed through the flow's buffers."""
        found = []
        pending = [buffer]
        seen = {buffer}
        while pending:
            driver = pending.pop()
            for load, pin in self.nets.get(self.pin_net[driver].get("Y"), []):
                if load == driver:
                    continue
                if pin == "A" and flow_buffer(self, load):
                    if load not in seen:
                        seen.add(load)
                        pending.append(load)
                    continue
                found.append((load, pin, self.components.get(load, "")))
        return found

    def starts_at_port(self, buffer):
        """Whether a buffer's input comes from an input port, through the flow's buffers."""
        seen = set()
        while buffer not in seen:
            seen.add(buffer)
            pins = self.nets.get(self.pin_net[buffer].get("A"), [])
            drivers = [other for other, pin in pins if other not in (buffer, "PIN")
                       and (pin in OUTPUT_PINS or pin.startswith("rdata_out"))]
            if not drivers:
                return any(other == "PIN" for other, _ in pins)
            if re.match(r"^input\d+$", drivers[0]):
                return True
            if not flow_buffer(self, drivers[0]):
                return False
            buffer = drivers[0]
        return False

    def hold_class(self, buffer):
        sinks = self.sinks(buffer)
        if any(master in MACRO_MASTERS for _, _, master in sinks):
            return "hold_macro"
        for load, pin, master in sinks:
            if (pin == "SI" and master.startswith("SDF")) or load.startswith("scan_out_buffer_") \
                    or (load == "PIN" and pin.startswith("scan_out")):
                return "hold_scan"
        return "hold_port" if self.starts_at_port(buffer) else "hold_other"


def classify(stage, name, master, synthesized, before_timing_repair):
    if master in MACRO_MASTERS:
        return "macro"
    if re.match(r"^(FILLER|DECAP)", master):
        return "fill"
    if master.startswith("TAPCELL"):
        return {"TAP_": "well_tap", "PHY_": "end_cap"}.get(name[:4])
    if re.match(r"^TIE(HI|LO)", master):
        return "tie"
    if name in synthesized:
        return "synthesized"
    if re.match(r"^hold\d+$", name):
        return stage.hold_class(name)
    if re.match(r"^(rebuffer|split)\d+$", name):
        return "placement_repair" if name in before_timing_repair else "setup_buffers"
    for pattern, group in NAME_RULES:
        if pattern.match(name):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=DEF",
                        help="a stage's DEF, in flow order, synthesis first and the routed layout last")
    parser.add_argument("--timing-repair-from", default="cts", metavar="LABEL",
                        help="first stage that runs setup repair (default cts)")
    parser.add_argument("--figures", required=True,
                        help="layout figures report of the last stage, with its 'cells N' line")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the sizes of the cells, for the area of each class in the last stage")
    parser.add_argument("--output", help="file to write the table to")
    args = parser.parse_args()

    # Read every stage and the cell sizes
    stages = []
    try:
        for entry in args.stage:
            label, _, path = entry.partition("=")
            if not label or not path:
                raise InputError(f"stage '{entry}' is not LABEL=DEF")
            print(f"cell growth: reading {label} from {path}", flush=True)
            stages.append(Stage(label, path))
        sizes = read_sizes(args.lef)
    except InputError as error:
        print(f"cell growth: FAIL {error}")
        return 1
    labels = [stage.label for stage in stages]
    if len(stages) < 2 or args.timing_repair_from not in labels[1:]:
        print(f"cell growth: FAIL needs two stages or more, and a later one labelled {args.timing_repair_from}")
        return 1

    # Note the names that appear before setup repair starts
    synthesized = set(stages[0].components)
    before_timing_repair = set()
    for stage in stages[:labels.index(args.timing_repair_from)]:
        before_timing_repair.update(stage.components)

    # Class every cell of every stage
    counts = collections.defaultdict(lambda: [0] * len(stages))
    areas = collections.Counter()
    unclassified = []
    unsized = set()
    for index, stage in enumerate(stages):
        for name, master in stage.components.items():
            group = classify(stage, name, master, synthesized, before_timing_repair)
            if group is None:
                unclassified.append(f"{stage.label} {name} {master}")
                continue
            counts[group][index] += 1
            if sizes and stage is stages[-1]:
                if master in sizes:
                    areas[group] += sizes[master]
                else:
                    unsized.add(master)

    # Count synthesized cells on another master, apart from the scan flop swap
    first, last = stages[0].components, stages[-1].components
    remastered = 0
    vt_only = 0
    for name, master in last.items():
        if name in first and master not in MACRO_MASTERS:
            before, master = scan_twin(first[name]), scan_twin(master)
            if before != master:
                remastered += 1
                vt_only += re.sub(r"_(R|L|SL)$", "", before) == re.sub(r"_(R|L|SL)$", "", master)

    # Write the table
    width = max(len(text) for _, text in CLASSES + EXCLUDED) + len(" (not counted)")
    column = max(len(label) for label in labels) + 2

    def row(text, numbers, growth=None, groups=()):
        line = f"{text:<{width}}" + "".join(f"{number:>{column}}" for number in numbers)
        line += f"{growth:>+{column}}" if growth is not None else " " * column
        return line + (f"{sum(areas[group] for group in groups):>{column}.1f}" if sizes else "")

    lines = [f"{'Class':<{width}}" + "".join(f"{label:>{column}}" for label in labels) + f"{'growth':>{column}}"
             + (f"{'um2':>{column}}" if sizes else "")]
    totals = [0] * len(stages)
    for group, text in CLASSES:
        numbers = counts[group]
        totals = [total + number for total, number in zip(totals, numbers)]
        lines.append(row(text, numbers, numbers[-1] - numbers[0], [group]))
    lines.append(row("Counted cells", totals, totals[-1] - totals[0], [group for group, _ in CLASSES]))
    for group, text in EXCLUDED:
        lines.append(row(f"{text} (not counted)", counts[group], None, [group]))
    lines.append(f"Synthesized cells on another master in {labels[-1]}: {remastered}, "
                 f"{vt_only} of them by Vt alone (the scan flop swap left out)")
    print("\n".join(lines))
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # Judge the count
    failures = []
    if unclassified:
        failures.append(f"no class fits {len(unclassified)} of the cells: {'; '.join(unclassified[:5])}")
    if unsized:
        failures.append(f"no LEF sizes {', '.join(sorted(unsized)[:5])}")
    match = None
    if os.path.isfile(args.figures):
        with open(args.figures) as stream:
            match = re.search(r"^cells (\d+)", stream.read(), re.M)
    if match is None:
        failures.append(f"no 'cells N' line in {args.figures}")
    elif int(match[1]) != totals[-1]:
        failures.append(f"{labels[-1]} counts {totals[-1]} cells, {args.figures} reports {match[1]}")
    else:
        print(f"cell growth: {labels[-1]} counts {totals[-1]} cells, as {args.figures} reports")
    for failure in failures:
        print(f"cell growth: FAIL {failure}")
    if failures:
        return 1
    print(f"cell growth: {totals[0]} cells in {labels[0]}, {totals[-1]} in {labels[-1]} "
          f"({100.0 * (totals[-1] - totals[0]) / totals[0]:+.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
