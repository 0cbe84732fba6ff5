#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION_PCT = 52.0
# A placed design sits up to five points below the target, which the clock tree and hold repair add back.
UTILIZATION_BELOW = 5.0
UTILIZATION_ABOVE = 2.0
ASPECT_RATIO = 2.2
ASPECT_TOLERANCE = 0.05
CHAINS = 16
CHANNEL_UM = (8.0, 12.0)
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
PIN_LAYERS = {"M5", "M7"}
SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
MACRO = "fakeregfile_64x64"


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def read_config(path, settings=None, variables=None):
    """Read the assignments of a settings file over those given

    A block of ifeq ($(NAME),value) ... else ... endif is read on the side that the
    variables select; a name that is not given reads as empty.
    """
    settings = dict(settings or {})
    variables = variables or {}
    taking = [True]
    with open(path) as config:
        for number, line in enumerate(config, 1):
            condition = re.match(r"\s*ifeq\s*\(\$\((\w+)\)\s*,\s*(.*?)\s*\)\s*$", line)
            if condition:
                taking.append(taking[-1] and variables.get(condition.group(1), "") == condition.group(2))
                continue
            if re.match(r"\s*else\s*$", line):
                if len(taking) < 2:
                    raise ValueError(f"{path}: line {number}: else without ifeq")
                taking[-1] = taking[-2] and not taking[-1]
                continue
            if re.match(r"\s*endif\s*$", line):
                if len(taking) < 2:
                    raise ValueError(f"{path}: line {number}: endif without ifeq")
                taking.pop()
                continue
            if re.match(r"\s*(ifneq|ifdef|ifndef)\b", line):
                raise ValueError(f"{path}: line {number}: cannot read {line.strip()!r}")
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match and taking[-1]:
                settings[match.group(1)] = match.group(2)
    if len(taking) != 1:
        raise ValueError(f"{path}: ifeq without endif")
    return settings


def read_lef(paths):
    sizes = {}
    macro_pins = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if name == MACRO:
                pins = {}
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    direction = re.search(r"DIRECTION (\w+)", pin.group(2)).group(1)
                    rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
                    pins[pin.group(1)] = (direction, float(rect.group(1)))
                macro_pins = pins
    return sizes, macro_pins


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units,
                                match.group(6))
        else:
            name = statement.split()[1].replace("\\", "")
            components[name] = (statement.split()[2], None, None, None)
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        if layer and place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            top = y + int(layer.group(5)) / units
            pins[name] = (layer.group(1), x, top, special)
        else:
            pins[name] = (None, None, None, special)
    design["pins"] = pins

    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES"):
        match = re.search(r"PLACEMENT(?: \+ PARTIAL ([\d.]+))?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          statement)
        if match:
            density = float(match.group(1)) if match.group(1) else 0.0
            box = [int(v) / units for v in match.group(2, 3, 4, 5)]
            design["blockages"].append((density, box))

    nets = {}
    net_wiring = set()
    for statement in statements(text, "NETS"):
        head = statement.split(" + ")[0]
        name = head.split()[1]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = members
        net_wiring.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    design["nets"] = nets
    design["net_layers"] = net_wiring

    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    design["special_layers"] = special_layers
    return design


def check_outline(report, design, settings):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    report.check("outline", width > height and abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1 with north the long side")
    core = [float(v) for v in settings.get("CORE_AREA", "0 0 0 0").split()]
    return core


def check_utilization(report, design, sizes, core, band):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for master, *_ in design["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master == MACRO:
            macros += width * height
        else:
            cells += width * height
    utilization = 100 * (cells + macros) / core_area if core_area else 0.0
    low, high = band
    within = low <= utilization <= high
    report.check("utilization", within,
                 f"{utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2), "
                 f"band {low:g}% to {high:g}%")


def check_pins(report, design, order_path):
    with open(order_path) as order_file:
        order = [line.split()[1] for line in order_file if len(line.split()) == 2]
    top = design["die"][3]
    signal = {name: pin for name, pin in design["pins"].items() if not pin[3]}
    missing = [name for name in order if name not in signal]
    off_edge = [name for name, pin in signal.items() if pin[2] is None or abs(pin[2] - top) > 0.001]
    layers = [name for name, pin in signal.items() if pin[0] not in PIN_LAYERS]
    report.check("pin sides", not missing and not off_edge,
                 f"{len(signal)} signal pins, {len(off_edge)} off the north edge {off_edge[:3]}, "
                 f"{len(missing)} missing {missing[:3]}")
    report.check("pin layers", not layers, f"{len(layers)} pins off {sorted(PIN_LAYERS)} {layers[:3]}")
    placed = sorted((pin[1], name) for name, pin in signal.items() if pin[1] is not None)
    sequence = [name for _, name in placed]
    wrong = next((i for i, (a, b) in enumerate(zip(sequence, order)) if a != b), None)
    in_order = wrong is None and len(sequence) == len(order)
    detail = "west to east as the pin order file" if in_order else \
        f"first difference at position {wrong}: {sequence[wrong] if wrong is not None else '-'} " \
        f"where {order[wrong] if wrong is not None and wrong < len(order) else '-'} belongs"
    report.check("pin order", in_order, detail)
    supply = [name for name, pin in design["pins"].items() if pin[3] and pin[0] != "M9"]
    report.check("supply pins", not supply, f"supply pins off M9: {supply}")


def macro_boxes(design, sizes):
    boxes = {}
    width, height = sizes[MACRO]
    for name, (master, x, y, orientation) in design["components"].items():
        if master == MACRO:
            boxes[name] = (x, y, x + width, y + height, orientation)
    return boxes


def check_macros(report, design, sizes, macro_pins, core):
    boxes = macro_boxes(design, sizes)
    width, _ = sizes[MACRO]
    report.check("macro count", len(boxes) == 24, f"{len(boxes)} macros")

    # Pins on the west edge at R0; a flip about the y axis turns them east
    west_pins = all(x < width / 2 for _, x in macro_pins.values())
    facing = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
    if not west_pins:
        facing = {key: ("east" if value == "west" else "west") for key, value in facing.items()}

    # Two macros a column, flush with the south core edge
    columns = defaultdict(list)
    for name, box in boxes.items():
        columns[round(box[0], 3)].append((box[1], name, box))
    stacked = all(len(column) == 2 for column in columns.values())
    flush = True
    for column in columns.values():
        column.sort()
        if abs(column[0][0] - core[1]) > 0.001:
            flush = False
        if len(column) == 2 and abs(column[1][0] - column[0][2][3]) > 0.1:
            flush = False
    report.check("macro columns", len(columns) == 12 and stacked and flush,
                 f"{len(columns)} columns of two, lower row on the south core edge and upper row on top of it")

    # Pairs of columns face each other across a channel
    positions = sorted(columns)
    bad_pairs = []
    for pair in range(len(positions) // 2):
        west = columns[positions[2 * pair]]
        east = columns[positions[2 * pair + 1]]
        channel = positions[2 * pair + 1] - (positions[2 * pair] + width)
        west_faces = {facing.get(box[4]) for _, _, box in west}
        east_faces = {facing.get(box[4]) for _, _, box in east}
        if west_faces != {"east"} or east_faces != {"west"} or not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            bad_pairs.append(f"pair {pair}: pins {sorted(west_faces, key=str)} and {sorted(east_faces, key=str)}, "
                             f"channel {channel:.2f} um")
    report.check("macro orientation", not bad_pairs and len(positions) == 12,
                 "each pair faces its pins across its channel" if not bad_pairs else "; ".join(bad_pairs))
    return boxes, positions


def check_keepouts(report, design, sizes, macro_pins, settings, boxes, positions):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    width, _ = sizes[MACRO]
    inside = []
    cell_boxes = []
    for name, (master, x, y, _) in design["components"].items():
        if master == MACRO or x is None:
            continue
        cell_width, cell_height = sizes.get(master, (0.0, 0.0))
        box = (x, y, x + cell_width, y + cell_height)
        cell_boxes.append((box, master))
        for left, bottom, right, top, _ in boxes.values():
            if box[0] < right + halo_x - 1e-3 and box[2] > left - halo_x + 1e-3 and \
                    box[1] < top + halo_y - 1e-3 and box[3] > bottom - halo_y + 1e-3:
                inside.append(name)
                break
    report.check("macro halos", halo_x > 0 and halo_y > 0 and not inside,
                 f"{halo_x} x {halo_y} um, {len(inside)} cells inside {inside[:3]}")

    # Inputs of each macro that a cell drives, not a tie
    drivers = {}
    for members in design["nets"].values():
        tied = any(design["components"].get(inst, ("",))[0].startswith("TIE") for inst, _ in members)
        for inst, pin in members:
            drivers[(inst, pin)] = tied
    inputs = {}
    for name in boxes:
        inputs[name] = sum(1 for pin, (direction, _) in macro_pins.items()
                           if direction == "INPUT" and not pin.endswith("clk") and
                           (name, pin) in drivers and not drivers[(name, pin)])
    buffer_area = sizes[HOLD_BUFFER][0] * sizes[HOLD_BUFFER][1]

    # Room for the hold buffers in each channel
    problems = []
    for pair in range(len(positions) // 2):
        left = positions[2 * pair] + width + halo_x
        right = positions[2 * pair + 1] - halo_x
        bottom = min(box[1] for box in boxes.values())
        top = max(box[3] for box in boxes.values())
        channel_macros = [name for name, box in boxes.items()
                          if round(box[0], 3) in (positions[2 * pair], positions[2 * pair + 1])]
        needed = HOLD_BUFFERS_PER_INPUT * sum(inputs[name] for name in channel_macros) * buffer_area
        used = 0.0
        for (x0, y0, x1, y1), master in cell_boxes:
            overlap_x = min(x1, right) - max(x0, left)
            overlap_y = min(y1, top) - max(y0, bottom)
            if overlap_x > 0 and overlap_y > 0:
                used += overlap_x * overlap_y
        free = (right - left) * (top - bottom) - used
        blocked = any(density > 0 and box[0] >= left - 1e-3 and box[2] <= right + 1e-3
                      for density, box in design["blockages"])
        if free < needed or not blocked:
            problems.append(f"pair {pair}: {free:.0f} um2 free for {needed:.0f}, blockage {'set' if blocked else 'missing'}")
        else:
            print(f"     channel {pair}: {free:.0f} um2 free, {needed:.0f} um2 of hold buffers, "
                  f"{sum(inputs[name] for name in channel_macros)} inputs")
    report.check("channel room", not problems and positions,
                 f"{HOLD_BUFFERS_PER_INPUT} buffers for each macro input fit" if not problems else "; ".join(problems))


def check_chains(report, design):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, *_) in components.items() if master.startswith("DFF")]
    report.check("scan flops", scan_flops and not plain_flops,
                 f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan {plain_flops[:3]}")

    def is_buffer(inst):
        master = components.get(inst, ("",))[0]
        return master.startswith("BUF") or master.startswith("HB")

    # Follow a net through buffers to the scan inputs and ports it reaches
    def reach(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and inst in scan_flops:
                    found.append((inst, pin))
                elif pin == "A" and is_buffer(inst):
                    pending.append(net_of.get((inst, "Y")))
        return found

    lengths = []
    covered = set()
    broken = []
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        net = net_of.get(("PIN", scan_in))
        length = 0
        while True:
            targets = [t for t in reach(net) if t != ("PIN", scan_in)]
            flops = [inst for inst, pin in targets if pin == "SI"]
            if ("PIN", scan_out) in targets and not flops:
                break
            if len(flops) != 1 or flops[0] in covered:
                broken.append(f"chain {chain} breaks after {length} flops")
                break
            covered.add(flops[0])
            length += 1
            net = net_of.get((flops[0], "QN"))
        lengths.append(length)
    even = lengths and max(lengths) - min(lengths) <= 1
    report.check("scan chains", not broken and even and covered == scan_flops,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                 f"{len(scan_flops - covered)} flops outside them" + (f"; {broken[0]}" if broken else ""))

    # Every scan enable pin reaches scan_en through buffers only
    driver_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            if pin == "Y" and is_buffer(inst):
                driver_of[net] = inst
    reached = {}

    def from_scan_en(net):
        path = []
        while net is not None and net not in reached:
            path.append(net)
            if ("PIN", "scan_en") in nets.get(net, []):
                reached[net] = True
                break
            inst = driver_of.get(net)
            net = net_of.get((inst, "A")) if inst else None
            if net is None:
                reached[path[-1]] = False
        result = reached.get(net, False) if net is not None else False
        for step in path:
            reached.setdefault(step, result)
        return result

    open_enables = [flop for flop in scan_flops if not from_scan_en(net_of.get((flop, "SE")))]
    report.check("scan enable", scan_flops and not open_enables,
                 f"{len(scan_flops) - len(open_enables)} of {len(scan_flops)} SE pins reach scan_en through buffers")


def check_layers(report, design, settings, pdn_path):
    lowest = settings.get("MIN_ROUTING_LAYER", "")
    highest = settings.get("MAX_ROUTING_LAYER", "")
    clock = settings.get("MIN_CLK_ROUTING_LAYER", lowest)
    in_range = all(layer in SIGNAL_LAYERS for layer in (lowest, highest, clock))
    stray = sorted(design["net_layers"] - set(SIGNAL_LAYERS))
    report.check("signal layers", in_range and not stray,
                 f"routing {lowest} to {highest}, clock from {clock}, signal wires above M7: {stray}")
    with open(pdn_path) as pdn:
        text = pdn.read()
    strap_layers = set(re.findall(r"add_pdn_stripe .*-layer (M\d+)", text))
    pin_layers = set(re.findall(r"define_pdn_grid .*-pins (M\d+)", text))
    supply = SUPPLY_LAYERS <= strap_layers and pin_layers == {"M9"} and SUPPLY_LAYERS <= design["special_layers"]
    report.check("supply layers", supply,
                 f"straps on {sorted(strap_layers)}, pins on {sorted(pin_layers)}, "
                 f"grid shapes on {sorted(design['special_layers'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--config", required=True, action="append",
                        help="settings file; a later one overrides an earlier one")
    parser.add_argument("--variable", action="append", default=[], metavar="NAME=VALUE",
                        help="make variable that selects the side of an ifeq block")
    parser.add_argument("--utilization-band", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=(UTILIZATION_PCT - UTILIZATION_BELOW, UTILIZATION_PCT + UTILIZATION_ABOVE),
                        help="placed utilization band in percent")
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    args = parser.parse_args()

    for path in (args.def_file, args.pin_order, *args.config, args.pdn, args.lef_dir):
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            return 1

    report = Report()
    print(f"reading {args.def_file}", flush=True)
    variables = dict(item.split("=", 1) for item in args.variable)
    settings = {}
    try:
        for path in args.config:
            settings = read_config(path, settings, variables)
    except ValueError as error:
        print(f"FAIL inputs: {error}")
        return 1
    lefs = [os.path.join(args.lef_dir, name) for name in
            ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", f"{MACRO}.lef")]
    sizes, macro_pins = read_lef(lefs)
    design = read_def(args.def_file)

    core = check_outline(report, design, settings)
    check_utilization(report, design, sizes, core, args.utilization_band)
    check_pins(report, design, args.pin_order)
    boxes, positions = check_macros(report, design, sizes, macro_pins, core)
    check_keepouts(report, design, sizes, macro_pins, settings, boxes, positions)
    check_chains(report, design)
    check_layers(report, design, settings, args.pdn)

    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
