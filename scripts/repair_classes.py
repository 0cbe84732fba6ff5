#!/usr/bin/env python3
"""Classes of the buffers that placement repair keeps"""

import argparse
import collections
import gzip
import math
import os
import re
import sys

from cell_growth import InputError as GrowthInputError, read_net_line

EPILOG = """\
Placement repair names its buffers and inverters rebuffer* and split*. A repair tree is
traced upstream from each of them through every buffer and inverter to its root driver
(a register, a macro, a logic gate or an input port), and downstream from the root through
every buffer and inverter to its leaves. Root and leaves are the signal before any
buffering, since repair also rebuilds the inverter trees of synthesis and moves their
loads. Buffers of other steps (hold*, load_slew* and the like) and synthesized inverters
are followed through but not counted. For a layout after setup repair, --repair-names
gives the DEF of global placement, whose rebuffer* and split* cells are the ones that
placement repair made.

Scan inputs (SI of the registers) are left out of the leaves, because the chains are
stitched after placement repair. The leaves behind an odd number of inverters are taken
as a net of their own, driven by the smallest inverter, which adds one load to the root
net.

Each tree is judged against the rules in this order, and its cells take the first rule
that the root net or the inverted net breaks:

  fanout       more leaves than the constraints' set_max_fanout
  capacitance  leaf pins and wire over the driver's max_capacitance
  wire length  half-perimeter over --max-wire-length (the flow sets no limit)
  slew         estimated transition over set_max_transition
  timing       none of these
  no loads     the tree drives nothing

Pin capacitance, max_capacitance and the output transition tables come from Liberty. An
input port is driven by the constraints' set_driving_cell and an output port adds their
set_load. The wire is the half-perimeter of root and leaves, priced at the set_wire_rc
-signal values that the layer script reads. The slew is the driver's table transition at
that load and --input-slew, combined as a root mean square with 2.2 times the Elmore delay
of the whole wire. The half-perimeter is shorter than a routed tree, so the estimate
reads low on nets of many pins.

The "Rule minimum" of the fanout row is the number of buffers that a tree needs for the
fanout limit alone. The script fails on a missing or unparsed file, on a repair cell that
is not a buffer or an inverter, on a tree without a single root driver, on a master that
LEF or Liberty lacks, and on a driver without a transition table or a max_capacitance.
"""

REPAIR_NAME = re.compile(r"^(rebuffer|split)\d+$")
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9]+)\.")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[;{}]|[^";{}]+')
RULES = ["fanout", "capacitance", "wire length", "slew", "timing", "no loads"]
SMALL_INVERTER = "INVx1_ASAP7_75t_R"
UNITS = ["u_insert", "u_queue", "u_scoreboard", "u_result", "u_capture", "u_issue", "u_config",
         "top", "ports"]


class InputError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.places = {}
        self.pins = {}
        self.nets = {}
        self.units = 1000.0
        self.read(path)
        self.pin_net = collections.defaultdict(dict)
        for net, pins in self.nets.items():
            for instance, pin in pins:
                self.pin_net[instance][pin] = net

    def read(self, path):
        declared = {}
        section = None
        statement = ""
        net = None
        with open_text(path) as stream:
            for line in stream:
                text = line.strip()
                if not text:
                    continue
                words = text.split()
                if section is None:
                    if words[0] == "UNITS" and len(words) > 3:
                        self.units = float(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        if len(words) < 2 or not words[1].isdigit():
                            raise InputError(f"{path}: unparsed section head: {text}")
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        raise InputError(f"{path}: unfinished entry at the end of {section}")
                    section = None
                    net = None
                    continue
                if section == "NETS":
                    try:
                        net = read_net_line(self.nets, net, text, words)
                    except GrowthInputError as error:
                        raise InputError(f"{path}: {error}")
                    continue
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                self.entry(section, statement)
                statement = ""
        if section is not None:
            raise InputError(f"{path}: the {section} section has no end")
        for section, count in (("COMPONENTS", len(self.components)), ("PINS", len(self.pins)),
                               ("NETS", len(self.nets))):
            if section not in declared:
                raise InputError(f"{path}: no {section} section")
            if declared[section] != count:
                raise InputError(f"{path}: {section} declares {declared[section]} entries, {count} were read")

    def entry(self, section, statement):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{self.path}: unparsed {section} entry: {statement[:80]}")
        if section == "COMPONENTS":
            self.components[words[1]] = words[2]
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if match:
                self.places[words[1]] = (int(match[2]), int(match[3]), match[4])
        else:
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[words[1]] = (direction[1] if direction else "INPUT",
                                   (int(place[2]), int(place[3])) if place else None)


# Cell data

class Library:
    """Sizes and pin positions from LEF, pin and timing data from Liberty."""

    def __init__(self):
        self.sizes = {}
        self.pin_offsets = {}
        self.cells = {}

    def read_lef(self, path):
        macro = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) > 3 and words[2] == "BY":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "RECT" and pin is not None and (macro, pin) not in self.pin_offsets:
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    if len(numbers) < 4:
                        raise InputError(f"{path}: unparsed line: {line.strip()}")
                    self.pin_offsets[(macro, pin)] = ((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def read_liberty(self, path, wanted):
        """Read the cells in wanted: pin capacitance, limits and output transition tables."""
        self.scales = [1.0, 1.0]
        self.templates = {}
        self.stack = []
        self.cell = None
        self.pin_data = None
        self.table = None
        skip_depth = 0
        statement = ""
        pending = ""
        comment = False
        with open_text(path) as stream:
            for line in stream:
                # Drop comments
                if comment:
                    end = line.find("*/")
                    if end < 0:
                        continue
                    line = line[end + 2:]
                    comment = False
                while "/*" in line:
                    start = line.find("/*")
                    end = line.find("*/", start + 2)
                    if end < 0:
                        line = line[:start]
                        comment = True
                        break
                    line = line[:start] + line[end + 2:]
                text = line.strip()
                if text.endswith("\\"):
                    text = text[:-1].strip()
                if not text:
                    continue

                # Pass over cells that the layout does not use
                if skip_depth and '"' not in text:
                    skip_depth += text.count("{") - text.count("}")
                    if skip_depth <= 0:
                        skip_depth = 0
                        self.stack.pop()
                    continue

                # Split the text at semicolons and braces outside strings
                pending = f"{pending} {text}" if pending else text
                if pending.count('"') % 2:
                    continue
                for token in LIBERTY_TOKEN.findall(pending):
                    if skip_depth:
                        if token in "{}":
                            skip_depth += 1 if token == "{" else -1
                            if skip_depth == 0:
                                self.stack.pop()
                        continue
                    if token == ";":
                        self.statement(path, statement)
                        statement = ""
                    elif token == "{":
                        skip_depth = self.open_group(path, statement, wanted)
                        statement = ""
                    elif token == "}":
                        if statement.strip():
                            self.statement(path, statement)
                        statement = ""
                        self.close_group(path)
                    else:
                        statement += token
                pending = ""

                # Some simple attributes lack their semicolon, so the end of a line with
                # balanced parentheses ends a statement
                if statement.strip() and statement.count("(") == statement.count(")"):
                    self.statement(path, statement)
                    statement = ""
        if self.stack or statement.strip() or pending:
            raise InputError(f"{path}: ends inside a group")

    def open_group(self, path, head, wanted):
        match = re.match(r"^\s*(\w+)\s*\((.*)\)\s*$", head)
        if not match:
            raise InputError(f"{path}: unparsed group head: {head.strip()[:80]}")
        kind, name = match[1], match[2].strip().strip('"')
        self.stack.append((kind, name))
        if kind == "cell":
            if name not in wanted:
                return 1
            self.cell = self.cells.setdefault(name, {"pins": {}, "register": False})
        elif kind in ("ff", "latch") and self.cell is not None:
            self.cell["register"] = True
        elif kind in ("pin", "bus") and self.cell is not None and self.stack[-2][0] == "cell":
            self.pin_data = self.cell["pins"].setdefault(name, {"tables": []})
        elif kind in ("rise_transition", "fall_transition") and self.pin_data is not None:
            variables = self.templates.get(name, ["input_net_transition", "total_output_net_capacitance"])
            self.table = {"variables": variables, "index_1": None, "index_2": None, "values": None}
            self.pin_data["tables"].append(self.table)
        elif kind == "lu_table_template":
            self.templates[name] = []
        return 0

    def close_group(self, path):
        if not self.stack:
            raise InputError(f"{path}: unbalanced braces")
        kind = self.stack.pop()[0]
        if kind in ("pin", "bus") and (not self.stack or self.stack[-1][0] == "cell"):
            self.pin_data = None
        elif kind == "cell":
            self.cell = None
        elif kind in ("rise_transition", "fall_transition"):
            self.table = None

    def statement(self, path, statement):
        statement = statement.strip()
        time_scale, cap_scale = self.scales
        simple = re.match(r"^(\w+)\s*:\s*(.*)$", statement)
        if simple:
            name, value = simple[1], simple[2].strip().strip('"').strip()
            if name == "time_unit":
                self.scales[0] = 1000.0 if value == "1ns" else 1.0
            elif self.stack and self.stack[-1][0] == "lu_table_template" and name.startswith("variable_"):
                self.templates[self.stack[-1][1]].append(value)
            elif self.pin_data is not None and self.stack and self.stack[-1][0] in ("pin", "bus"):
                if name == "direction":
                    self.pin_data["direction"] = value
                elif name in ("capacitance", "max_capacitance"):
                    self.pin_data[name] = float(value) * cap_scale
                elif name == "max_transition":
                    self.pin_data[name] = float(value) * time_scale
                elif name == "function":
                    self.pin_data[name] = value
            return
        complex_value = re.match(r"^(\w+)\s*\((.*)\)$", statement)
        if not complex_value:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        name = complex_value[1]
        if name == "capacitive_load_unit":
            self.scales[1] = 1000.0 if complex_value[2].replace(" ", "").lower() == "1,pf" else 1.0
        if self.table is None:
            return
        rows = [[float(number) for number in row.split(",") if number.strip()]
                for row in re.findall(r"\"([^\"]*)\"", complex_value[2])]
        if name in ("index_1", "index_2"):
            position = int(name[-1]) - 1
            variable = self.table["variables"][position] if position < len(self.table["variables"]) else ""
            scale = cap_scale if "capacitance" in variable else time_scale
            self.table[name] = [number * scale for number in rows[0]]
        elif name == "values":
            self.table["values"] = [[number * time_scale for number in row] for row in rows]

    def pin(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return None
        found = cell["pins"].get(pin)
        if found is None:
            found = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))
        return found


def interpolate(axis, value):
    """Index and weight for linear interpolation, extrapolating beyond the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, slew, load):
    """Look up a transition table at an input slew and a load."""
    values = table["values"]
    axes = {}
    for name, variable in zip(("index_1", "index_2"), table["variables"]):
        if table[name] is not None:
            axes[name] = load if "capacitance" in variable else slew
    if table["index_2"] is None or len(values) == 1:
        axis = table["index_1"] if table["index_2"] is None else table["index_2"]
        row = values[0]
        index, weight = interpolate(axis, axes.get("index_1" if table["index_2"] is None else "index_2", load))
        return row[index] + weight * (row[index + 1] - row[index]) if len(row) > 1 else row[0]
    first, first_weight = interpolate(table["index_1"], axes["index_1"])
    second, second_weight = interpolate(table["index_2"], axes["index_2"])

    def along(row):
        return row[second] + second_weight * (row[second + 1] - row[second])

    return along(values[first]) + first_weight * (along(values[first + 1]) - along(values[first]))


# Constraints and wire values

def read_constraints(path):
    limits = {}
    with open_text(path) as stream:
        text = stream.read()
    patterns = {
        "max_fanout": ("set_max_fanout", r"^\s*set_max_fanout\s+(\S+)"),
        "max_transition": ("set_max_transition", r"^\s*set_max_transition\s+(\S+)"),
        "driving_cell": ("set_driving_cell -lib_cell", r"^\s*set_driving_cell\s+.*-lib_cell\s+(\S+)"),
        "load": ("set_load", r"^\s*set_load\s+(\S+)"),
    }
    for key, (command, pattern) in patterns.items():
        match = re.search(pattern, text, re.M)
        if match is None:
            raise InputError(f"{path}: no {command} line")
        limits[key] = match[1] if key == "driving_cell" else float(match[1])
    return limits


def read_wire_values(path, platform_dir, seen=None):
    """Follow the layer file and the files it sources to its last set_wire_rc -signal."""
    seen = seen or set()
    if path in seen:
        raise InputError(f"{path}: sourced twice")
    seen.add(path)
    values = None
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source" and len(words) > 1:
                target = words[1].replace("$::env(PLATFORM_DIR)", platform_dir).replace("$env(PLATFORM_DIR)", platform_dir)
                if "$" in target:
                    raise InputError(f"{path}: cannot resolve {words[1]}")
                values = read_wire_values(target, platform_dir, seen) or values
            elif words[0] == "set_wire_rc" and "-clock" not in words:
                try:
                    values = (float(words[words.index("-resistance") + 1]),
                              float(words[words.index("-capacitance") + 1]))
                except (ValueError, IndexError) as error:
                    raise InputError(f"{path}: unparsed set_wire_rc line: {line.strip()}") from error
    return values


# Trees

class Trees:
    def __init__(self, layout, library, repair_cells):
        self.layout = layout
        self.library = library
        self.repair_cells = repair_cells
        self.buffer_masters = {}

    def is_buffer(self, name):
        master = self.layout.components.get(name)
        if master not in self.buffer_masters:
            cell = self.library.cells.get(master)
            kind = None
            if cell is not None:
                outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
                inputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "input"]
                if len(outputs) == 1 and len(inputs) == 1:
                    function = outputs[0].get("function", "").replace(" ", "")
                    if re.match(r"^\(?\w+\)?$", function):
                        kind = "buffer"
                    elif re.match(r"^!\(?\w+\)?$|^\(!\w+\)$", function):
                        kind = "inverter"
            self.buffer_masters[master] = kind
        return self.buffer_masters[master] is not None

    def inverts(self, name):
        return self.buffer_masters.get(self.layout.components[name]) == "inverter"

    def transparent(self, name):
        return name in self.repair_cells or self.is_buffer(name)

    def pins_of(self, name, direction):
        master = self.layout.components[name]
        found = []
        for pin in self.layout.pin_net[name]:
            data = self.library.pin(master, pin)
            if data is not None and data.get("direction") == direction:
                found.append(pin)
        return found

    def driver(self, net):
        """The driving (instance, pin) of a net; an input port shows as ('PIN', name)."""
        drivers = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.pins.get(pin, ("INPUT",))[0] == "INPUT":
                    drivers.append((instance, pin))
            elif instance in self.layout.components:
                data = self.library.pin(self.layout.components[instance], pin)
                if data is not None and data.get("direction") == "output":
                    drivers.append((instance, pin))
        return drivers

    def root(self, cell):
        seen = set()
        while True:
            if cell in seen:
                raise InputError(f"cannot class {cell}: its tree is a loop")
            seen.add(cell)
            inputs = self.pins_of(cell, "input")
            if len(inputs) != 1:
                raise InputError(f"cannot class {cell}: no connected input")
            net = self.layout.pin_net[cell][inputs[0]]
            drivers = self.driver(net)
            if len(drivers) != 1:
                raise InputError(f"cannot class {cell}: its input net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance == "PIN" or not self.transparent(instance):
                return instance, pin, net
            cell = instance

    def walk(self, root_net):
        """Leaves (instance, pin, parity, net) and the buffers and inverters of a tree."""
        leaves = []
        buffers = []
        pending = [(root_net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    if self.layout.pins.get(pin, ("INPUT",))[0] != "INPUT":
                        leaves.append((instance, pin, parity, net))
                    continue
                data = self.library.pin(self.layout.components.get(instance), pin)
                if data is None or data.get("direction") != "input":
                    continue
                if self.transparent(instance):
                    buffers.append(instance)
                    outputs = self.pins_of(instance, "output")
                    for output in outputs:
                        pending.append((self.layout.pin_net[instance][output], parity ^ int(self.inverts(instance))))
                    continue
                leaves.append((instance, pin, parity, net))
        return leaves, buffers


def position(layout, library, instance, pin):
    """Pin position in microns: the LEF pin shape's centre, or the cell's centre."""
    units = layout.units
    if instance == "PIN":
        place = layout.pins.get(pin, (None, None))[1]
        return (place[0] / units, place[1] / units) if place else None
    place = layout.places.get(instance)
    if place is None:
        return None
    x, y, orient = place
    master = layout.components[instance]
    width, height = library.sizes.get(master, (0.0, 0.0))
    offset = library.pin_offsets.get((master, pin), (width / 2, height / 2))
    ox, oy = offset
    if orient in ("S", "FN"):
        ox = width - ox
    if orient in ("S", "FS"):
        oy = height - oy
    if orient in ("E", "W", "FE", "FW"):
        ox, oy = oy, ox
    return x / units + ox, y / units + oy


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="layout stage as DEF")
    parser.add_argument("--repair-names", metavar="DEF",
                        help="placed DEF whose rebuffer* and split* cells placement repair made")
    parser.add_argument("--repair-pattern", default=REPAIR_NAME.pattern, metavar="REGEX",
                        help=f"names of the repair cells to class (default {REPAIR_NAME.pattern})")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for sizes and pins")
    parser.add_argument("--liberty", action="append", required=True, help="slow corner Liberty")
    parser.add_argument("--sdc", required=True, help="constraints with the design rules")
    parser.add_argument("--layer-rc", required=True, help="layer resistance and capacitance script")
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", ""),
                        help="platform folder that the layer script sources from")
    parser.add_argument("--max-wire-length", type=float, default=0.0,
                        help="wire length limit in um; 0, the flow's own setting, is none")
    parser.add_argument("--input-slew", type=float, default=40.0,
                        help="slew at the driver's input for its table lookup, in ps (default 40)")
    parser.add_argument("--nets", type=int, default=20, help="number of largest nets to list")
    parser.add_argument("--output", help="file to write the tables to")
    parser.add_argument("--trees", help="file to write every tree to, one a line, tab-separated")
    args = parser.parse_args()

    try:
        return run(args)
    except (InputError, OSError, ValueError, re.error) as error:
        print(f"repair classes: FAIL {error}")
        return 1


def run(args):
    # Read the layout and its repair cells
    print(f"repair classes: reading {args.def_file}", flush=True)
    layout = Layout(args.def_file)
    pattern = re.compile(args.repair_pattern)
    if args.repair_names:
        print(f"repair classes: taking the repair cells' names from {args.repair_names}", flush=True)
        placed = Layout(args.repair_names)
        named = {name for name in placed.components if pattern.match(name)}
        repair_cells = {name for name in layout.components if name in named}
    else:
        repair_cells = {name for name in layout.components if pattern.match(name)}

    # Read the cell data for the masters in use
    library = Library()
    for path in args.lef:
        library.read_lef(path)
    limits = read_constraints(args.sdc)
    wanted = set(layout.components.values()) | {limits["driving_cell"], SMALL_INVERTER}
    for path in args.liberty:
        print(f"repair classes: reading {path}", flush=True)
        library.read_liberty(path, wanted)
    wire = read_wire_values(args.layer_rc, args.platform_dir)
    if wire is None:
        raise InputError(f"{args.layer_rc}: no set_wire_rc -signal values")
    resistance, capacitance = wire
    missing = sorted(master for master in set(layout.components.values()) if master not in library.sizes)
    if missing:
        raise InputError(f"no LEF sizes {', '.join(missing[:5])}")
    unknown = sorted({master for master in layout.components.values()
                      if master not in library.cells and not re.match(r"^(TAPCELL|FILLER|DECAP)", master)})
    if unknown:
        raise InputError(f"no Liberty describes {', '.join(unknown[:5])}")
    print(f"repair classes: {len(repair_cells)} repair cells, max fanout {limits['max_fanout']:g}, "
          f"max transition {limits['max_transition']:g} ps, wire {resistance:g} kohm/um and {capacitance:g} fF/um",
          flush=True)

    # Group the repair cells into trees
    trees = Trees(layout, library, repair_cells)
    for name in sorted(repair_cells):
        if not trees.is_buffer(name):
            raise InputError(f"cannot class {name}: {layout.components[name]} is not a buffer or an inverter")
    roots = {}
    for name in sorted(repair_cells):
        instance, pin, net = trees.root(name)
        roots.setdefault(net, (instance, pin))

    # Judge each tree
    records = []
    counted = set()
    for net, (instance, pin) in roots.items():
        leaves, buffers = trees.walk(net)
        cells = sorted(set(buffers) & repair_cells)
        others = len(set(buffers) - repair_cells)
        counted.update(cells)
        leaves = [leaf for leaf in leaves
                  if not (leaf[1] == "SI" and leaf[0] != "PIN"
                          and library.cells[layout.components[leaf[0]]]["register"])]
        records.append(judge(net, instance, pin, leaves, cells, layout, library, limits,
                             resistance, capacitance, args))
        records[-1]["others"] = others
    lost = repair_cells - counted
    if lost:
        raise InputError(f"cannot class {len(lost)} repair cells that no tree reaches: {', '.join(sorted(lost)[:5])}")

    # Write every tree
    if args.trees:
        os.makedirs(os.path.dirname(os.path.abspath(args.trees)), exist_ok=True)
        with open(args.trees, "w") as stream:
            stream.write("net\tdriver\tmaster\tkind\tunit\trule\tleaves\todd\tcells\tother_buffers"
                         "\tarea_um2\tload_ff\tlength_um\tslew_ps\n")
            for record in sorted(records, key=lambda record: -record["area"]):
                stream.write("\t".join(str(record[key]) if not isinstance(record[key], float) else f"{record[key]:.2f}"
                                        for key in ("net", "driver", "master", "kind", "unit", "rule", "leaves", "odd"))
                             + f"\t{len(record['cells'])}\t{record['others']}\t{record['area']:.3f}"
                             f"\t{record['load']:.1f}\t{record['length']:.1f}\t{record['slew']:.0f}\n")

    lines = report(records, limits, args)
    print("\n".join(lines))
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0


def judge(net, instance, pin, leaves, cells, layout, library, limits, resistance, capacitance, args):
    """Class one tree by the first rule that its net before repair breaks."""
    master = limits["driving_cell"] if instance == "PIN" else layout.components[instance]
    driver_pin = library.pin(master, "Y" if instance == "PIN" else pin)
    tables = [table for table in (driver_pin or {}).get("tables", []) if table["values"] and table["index_1"]]
    if not tables:
        raise InputError(f"cannot class the tree on {net}: no transition table for {master} {pin}")
    if "max_capacitance" not in driver_pin:
        raise InputError(f"cannot class the tree on {net}: {master} {pin} has no max_capacitance")

    # Split off the leaves behind a synthesized inverter that repair took in
    # That inverter is taken as the smallest one, a load on the root net and the driver of
    # the odd leaves.
    even = [leaf for leaf in leaves if leaf[2] == 0]
    odd = [leaf for leaf in leaves if leaf[2] == 1]
    groups = [(even, tables, driver_pin["max_capacitance"], 1 if odd else 0)]
    if odd:
        inverter = library.pin(SMALL_INVERTER, "Y")
        if inverter is None or "max_capacitance" not in inverter:
            raise InputError(f"cannot class the tree on {net}: no Liberty describes {SMALL_INVERTER}")
        groups.append((odd, [table for table in inverter["tables"] if table["values"]],
                       inverter["max_capacitance"], 0))

    judged = []
    root_position = position(layout, library, instance, pin)
    for group, root_tables, limit_cap, inverters in groups:
        load = inverters * library.pin(SMALL_INVERTER, "A")["capacitance"] if inverters else 0.0
        points = [root_position] if root_position else []
        limit_slew = limits["max_transition"]
        for leaf_instance, leaf_pin, _, _ in group:
            if leaf_instance == "PIN":
                load += limits["load"]
            else:
                data = library.pin(layout.components[leaf_instance], leaf_pin)
                if data is None or "capacitance" not in data:
                    raise InputError(f"cannot class the tree on {net}: no capacitance for "
                                     f"{layout.components[leaf_instance]} {leaf_pin}")
                load += data["capacitance"]
                limit_slew = min(limit_slew, data.get("max_transition", limit_slew))
            point = position(layout, library, leaf_instance, leaf_pin)
            if point:
                points.append(point)
        length = 0.0
        if len(points) > 1:
            length = (max(x for x, _ in points) - min(x for x, _ in points)
                      + max(y for _, y in points) - min(y for _, y in points))
        wire_cap = capacitance * length
        total = load + wire_cap
        driver_slew = max(table_value(table, args.input_slew, total) for table in root_tables)
        elmore = resistance * length * (wire_cap / 2 + load)
        slew = math.sqrt(driver_slew ** 2 + (2.2 * elmore) ** 2)
        fanout = len(group) + inverters
        broken = set()
        if fanout > limits["max_fanout"]:
            broken.add("fanout")
        if total > limit_cap:
            broken.add("capacitance")
        if args.max_wire_length > 0 and length > args.max_wire_length:
            broken.add("wire length")
        if slew > limit_slew:
            broken.add("slew")
        judged.append({"fanout": fanout, "load": total, "length": length, "slew": slew, "broken": broken})

    broken = [rule for rule in RULES if any(rule in group["broken"] for group in judged)]
    rule = broken[0] if broken else ("timing" if leaves else "no loads")
    largest = max(judged, key=lambda group: group["fanout"])
    return {
        "net": net, "driver": instance, "master": master, "leaves": len(leaves), "odd": len(odd),
        "cells": cells, "rule": rule, "fanout": largest["fanout"], "groups": [group["fanout"] for group in judged],
        "load": largest["load"], "length": largest["length"], "slew": largest["slew"],
        "kind": driver_kind(instance, master, library),
        "unit": driver_unit(instance),
        "area": sum(library.sizes[layout.components[cell]][0] * library.sizes[layout.components[cell]][1]
                    for cell in cells),
    }


def driver_kind(instance, master, library):
    if instance == "PIN" or re.match(r"^input\d+$", instance):
        return "input port"
    cell = library.cells.get(master, {})
    if master.startswith("fakeregfile"):
        return "macro"
    if cell.get("register"):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"^TIE(HI|LO)", master):
        return "tie"
    if re.match(r"^(BUF|INV|HB)", master):
        return "buffer or inverter"
    return "logic"


def driver_unit(instance):
    if instance == "PIN" or re.match(r"^input\d+$", instance):
        return "ports"
    match = UNIT_NAME.match(instance)
    return match[1] if match else "top"


def report(records, limits, args):
    lines = []
    units = UNITS + sorted({record["unit"] for record in records} - set(UNITS))
    kinds = sorted({record["kind"] for record in records})

    def cells(chosen):
        return sum(len(record["cells"]) for record in chosen)

    def area(chosen):
        return sum(record["area"] for record in chosen)

    # Count and area by rule
    lines.append(f"{'Rule':<24}{'Nets':>8}{'Cells':>8}{'Area um2':>10}{'Leaves':>9}{'Rule minimum':>14}")
    for rule in RULES + ["total"]:
        chosen = [record for record in records if record["rule"] == rule or rule == "total"]
        minimum = sum(minimum_buffers(fanout, limits["max_fanout"]) for record in chosen
                      for fanout in record["groups"]) if rule == "fanout" else None
        label = "wire length (no limit)" if rule == "wire length" and args.max_wire_length <= 0 else rule
        lines.append(f"{label:<24}{len(chosen):>8}{cells(chosen):>8}{area(chosen):>10.1f}"
                     f"{sum(record['leaves'] for record in chosen):>9}" + (f"{minimum:>14}" if minimum is not None else ""))
    lines.append("")

    # Cells and area by unit and driver
    lines.append("Cells (area in um2) by the unit and kind of the root driver")
    lines.append(f"{'Unit':<14}" + "".join(f"{kind:>20}" for kind in kinds + ["all"]))
    for unit in units:
        chosen = [record for record in records if record["unit"] == unit]
        if chosen:
            groups = [[record for record in chosen if record["kind"] == kind] for kind in kinds] + [chosen]
            lines.append(f"{unit:<14}" + "".join(f"{f'{cells(group)} ({area(group):.1f})':>20}" for group in groups))
    lines.append("")

    # Cells by unit and rule
    lines.append("Cells by the unit of the root driver and the rule")
    lines.append(f"{'Unit':<14}" + "".join(f"{rule:>13}" for rule in RULES))
    for unit in units:
        chosen = [record for record in records if record["unit"] == unit]
        if chosen:
            lines.append(f"{unit:<14}" + "".join(
                f"{cells([record for record in chosen if record['rule'] == rule]):>13}" for rule in RULES))
    lines.append("")

    # Largest nets
    lines.append(f"Largest {args.nets} trees by repair area (load, length and slew of the larger net before repair)")
    lines.append(f"{'Root net':<40}{'Driver':<22}{'Rule':<13}{'Leaves':>7}{'Cells':>7}{'um2':>7}{'fF':>8}{'um':>7}{'ps':>8}")
    for record in sorted(records, key=lambda record: -record["area"])[:args.nets]:
        lines.append(f"{record['net'][:39]:<40}{record['master'][:21]:<22}{record['rule']:<13}{record['leaves']:>7}"
                     f"{len(record['cells']):>7}{record['area']:>7.1f}{record['load']:>8.1f}{record['length']:>7.0f}"
                     f"{record['slew']:>8.0f}")
    return lines


def minimum_buffers(fanout, limit):
    """Buffers that a tree needs for the fanout limit alone."""
    count = 0
    level = fanout
    while level > limit:
        level = math.ceil(level / limit)
        count += level
    return count


if __name__ == "__main__":
    sys.exit(main())
