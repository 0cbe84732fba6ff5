#!/usr/bin/env python3
"""Outline, pin and macro figures of a DEF"""

import argparse
import os
import re
import sys

EPILOG = """\
The die is the DIEAREA box and the core the bounding box of the placement rows. Signal pins
are taken west to east. A spacing more than twice the median spacing starts a new pin group;
the pitch is the mean spacing within the groups, and each pin's offset is measured from an
even grid at that pitch, counted on across each gap by its width in pitches. Macros are the
components whose master is a CLASS BLOCK macro of the LEF files. A column is the macros at
one x, columns pair up west to east, the channel is the space inside a pair and the pair gap
the space between pairs.

With --table, each DEF is compared with its revision's column of the table: lengths to the
tolerance, counts and orientations exactly. The comparison fails on a difference, on a figure
that only one side has, on a table line that can't be read, and on a DEF given with --def that
is missing or can't be read. A DEF given with --def-if-present is compared when it exists.
With --pin-order, the pins of each DEF must stand west to east in the order of that file, and
its groups must be the groups that the spacings give.
"""

# DEF orientations under the names of the placement tools
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)")


class FigureError(Exception):
    pass


def read_lef(paths):
    """Return the width and height of each CLASS BLOCK macro."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise FigureError(f"{path}: no such file")
        with open(path) as lef:
            text = lef.read()
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1\b", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"\bCLASS\s+BLOCK\b", body) and size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise FigureError(f"no CLASS BLOCK macro with a SIZE in {' '.join(paths)}")
    return sizes


def statements(stream, path, section):
    """Yield each statement of a DEF section, joined up to its semicolon."""
    statement = ""
    for line in stream:
        text = line.strip()
        if text.startswith(f"END {section}"):
            if statement:
                raise FigureError(f"{path}: unparsed {section} statement: {statement[:120]}")
            return
        if not text:
            continue
        statement = f"{statement} {text}" if statement else text
        if statement.endswith(";"):
            yield statement
            statement = ""
    raise FigureError(f"{path}: the {section} section has no end")


def read_def(path, macro_sizes):
    """Return the units, die, rows, signal pins and macros of a DEF, up to its PINS section."""
    if not os.path.isfile(path):
        raise FigureError(f"{path}: no such file")
    units = die = None
    rows = []
    pins = []
    macros = []
    seen = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = POINT.findall(line)
                if len(points) != 2:
                    raise FigureError(f"{path}: the die is not a rectangle: {line.strip()}")
                die = [int(value) for point in points for value in point]
            elif words[0] == "ROW":
                # ROW name site x y orientation DO columns BY rows STEP x_step y_step ;
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[9] != "1":
                    raise FigureError(f"{path}: unparsed row: {line.strip()}")
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                seen.add("COMPONENTS")
                for statement in statements(stream, path, "COMPONENTS"):
                    parts = statement.split()
                    if parts[0] != "-" or len(parts) < 4:
                        raise FigureError(f"{path}: unparsed component: {statement[:120]}")
                    if parts[2] not in macro_sizes:
                        continue
                    placement = PLACEMENT.search(statement)
                    if not placement:
                        raise FigureError(f"{path}: macro {parts[1]} is not placed")
                    x, y, orientation = placement.groups()
                    macros.append((parts[1], parts[2], int(x), int(y), ORIENTATIONS.get(orientation, orientation)))
            elif words[0] == "PINS":
                seen.add("PINS")
                for statement in statements(stream, path, "PINS"):
                    parts = statement.split()
                    if parts[0] != "-" or len(parts) < 2:
                        raise FigureError(f"{path}: unparsed pin: {statement[:120]}")
                    if "SPECIAL" in parts or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                        continue
                    placements = PLACEMENT.findall(statement)
                    if len(placements) != 1:
                        raise FigureError(f"{path}: pin {parts[1]} has {len(placements)} placements")
                    x, y, _ = placements[0]
                    layer = LAYER.search(statement)
                    pins.append((parts[1], int(x), int(y), layer.group(1) if layer else "?"))
                if "COMPONENTS" in seen:
                    break
    missing = [name for name, value in (("UNITS", units), ("DIEAREA", die), ("ROW", rows)) if not value]
    missing += [section for section in ("COMPONENTS", "PINS") if section not in seen]
    if missing:
        raise FigureError(f"{path}: no {' or '.join(missing)}")
    return units, die, rows, pins, macros


def measure(path, macro_sizes):
    """Return the figures of one DEF by name, lines that describe them, and its pin groups."""
    units, die, rows, pins, macros = read_def(path, macro_sizes)
    um = lambda value: value / units
    figures = {}
    notes = []

    # Die and core
    figures.update(zip(("die_x_min", "die_y_min", "die_x_max", "die_y_max"), (um(value) for value in die)))
    row_ys = sorted({row[1] for row in rows})
    steps = [upper - lower for lower, upper in zip(row_ys, row_ys[1:])]
    if not steps:
        raise FigureError(f"{path}: one row height, so the row height is unknown")
    height = min(steps)
    core = (min(row[0] for row in rows), row_ys[0],
            max(row[0] + row[2] * row[3] for row in rows), row_ys[-1] + height)
    figures.update(zip(("core_x_min", "core_y_min", "core_x_max", "core_y_max"), (um(value) for value in core)))
    notes.append(f"die      {um(die[0]):.3f} {um(die[1]):.3f} to {um(die[2]):.3f} {um(die[3]):.3f} um, "
                 f"{um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f}")
    notes.append(f"core     {um(core[0]):.3f} {um(core[1]):.3f} to {um(core[2]):.3f} {um(core[3]):.3f} um, "
                 f"{um(core[2] - core[0]):.3f} x {um(core[3] - core[1]):.3f}, {len(rows)} rows of {um(height):.3f} um")

    # Pins west to east, split into groups at the wide spacings
    if len(pins) < 3:
        raise FigureError(f"{path}: {len(pins)} signal pins, too few to give a pitch")
    pins.sort(key=lambda pin: pin[1])
    north = sum(1 for pin in pins if die[3] - pin[2] <= 0.1 * units)
    figures["pins"] = len(pins)
    figures["pins_north"] = north
    spacings = [right[1] - left[1] for left, right in zip(pins, pins[1:])]
    median = sorted(spacings)[len(spacings) // 2]
    groups = [[pins[0]]]
    for pin, spacing in zip(pins[1:], spacings):
        if spacing > 2 * median:
            groups.append([])
        groups[-1].append(pin)
    inside = [spacing for spacing in spacings if spacing <= 2 * median]
    pitch = sum(group[-1][1] - group[0][1] for group in groups) / (len(pins) - len(groups))
    gaps = [right[0][1] - left[-1][1] for left, right in zip(groups, groups[1:])]
    figures["pin_pitch"] = um(pitch)
    figures["pin_spacing_min"] = um(min(inside))
    figures["pin_spacing_max"] = um(max(inside))
    figures["pin_first_x"] = um(pins[0][1])
    figures["pin_last_x"] = um(pins[-1][1])
    figures["pin_groups"] = len(groups)
    for number, group in enumerate(groups, 1):
        figures[f"pin_group_{number}_first_x"] = um(group[0][1])
        figures[f"pin_group_{number}_last_x"] = um(group[-1][1])
    for number, gap in enumerate(gaps, 1):
        figures[f"pin_gap_{number}"] = um(gap)

    # Offset of each pin from an even grid that starts at the first pin
    slot = 0
    offset = 0.0
    for number, group in enumerate(groups):
        if number:
            slot += round(gaps[number - 1] / pitch)
        for index, pin in enumerate(group):
            offset = max(offset, abs(pin[1] - (pins[0][1] + (slot + index) * pitch)))
        slot += len(group) - 1
    layers = sorted({pin[3] for pin in pins})
    notes.append(f"pins     {len(pins)} signal pins, {north} on the north edge, on {' and '.join(layers)}, "
                 f"{len(groups)} groups")
    notes.append(f"pitch    {um(pitch):.5f} um within the groups, {slot} pitches from the first pin to the last; "
                 f"neighbours {um(min(inside)):.3f} to {um(max(inside)):.3f} um apart, "
                 f"every pin within {um(offset):.3f} um of its slot")
    notes.append(f"pin x    first {um(pins[0][1]):.3f} ({pins[0][0]}), last {um(pins[-1][1]):.3f} ({pins[-1][0]})")
    for number, group in enumerate(groups):
        if len(group) == 1:
            notes.append(f"group {number + 1}  1 pin at {um(group[0][1]):.3f} ({group[0][0]})")
        else:
            notes.append(f"group {number + 1}  {len(group)} pins, {um(group[0][1]):.3f} ({group[0][0]}) "
                         f"to {um(group[-1][1]):.3f} ({group[-1][0]})")
    if gaps:
        notes.append("gaps     " + ", ".join(f"{um(gap):.3f} um ({gap / pitch:.2f} pitches)" for gap in gaps))

    # Macro columns and pairs
    if not macros:
        raise FigureError(f"{path}: no macro of the LEF files is placed")
    columns = {}
    for name, master, x, y, orientation in macros:
        columns.setdefault(x, []).append((name, master, y, orientation))
    if len(columns) % 2:
        raise FigureError(f"{path}: {len(columns)} macro columns, which do not pair up")
    xs = sorted(columns)
    widths = {}
    for number, x in enumerate(xs):
        column = columns[x]
        orientations = sorted({entry[3] for entry in column})
        masters = {entry[1] for entry in column}
        if len(masters) != 1:
            raise FigureError(f"{path}: the column at x = {um(x):.3f} holds masters {' '.join(sorted(masters))}")
        widths[x] = round(macro_sizes[masters.pop()][0] * units)
        figures[f"macro_column_{number}_x"] = um(x)
        figures[f"macro_column_{number}_orientation"] = "/".join(orientations)
        notes.append(f"column {number:<2} x {um(x):.3f} to {um(x + widths[x]):.3f} um, {'/'.join(orientations)}, "
                     f"{len(column)} macro{'s' if len(column) > 1 else ''} at y {' '.join(f'{um(entry[2]):.3f}' for entry in sorted(column, key=lambda entry: entry[2]))}")
    figures["macro_columns"] = len(xs)
    for number, y in enumerate(sorted({macro[3] for macro in macros})):
        figures[f"macro_row_{number}_y"] = um(y)
    channels = []
    pair_gaps = []
    for pair in range(len(xs) // 2):
        west, east = xs[2 * pair], xs[2 * pair + 1]
        channels.append(east - (west + widths[west]))
        figures[f"macro_channel_{pair}"] = um(channels[-1])
        if pair:
            previous = xs[2 * pair - 1]
            pair_gaps.append(west - (previous + widths[previous]))
            figures[f"macro_pair_gap_{pair}"] = um(pair_gaps[-1])
    notes.append("channels " + " ".join(f"{um(channel):.3f}" for channel in channels) + " um")
    notes.append("pair gaps " + " ".join(f"{um(gap):.3f}" for gap in pair_gaps) + " um")
    order = [[pin[0] for pin in group] for group in groups]
    return figures, notes, order


def read_pin_order(path):
    """Return the pin groups of a pin order file, west to east."""
    if not os.path.isfile(path):
        raise FigureError(f"{path}: no such file")
    groups = []
    previous = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise FigureError(f"{path}: line {number} is not a group and a pin")
            if words[0] != previous:
                groups.append((words[0], []))
                previous = words[0]
            groups[-1][1].append(words[1])
    if not groups:
        raise FigureError(f"{path}: no pins")
    return groups


def compare_order(revision, path, order, groups, order_path):
    """Return the faults of a DEF's pins against the pin order file."""
    listed = [pin for _, pins in groups for pin in pins]
    placed = [pin for group in order for pin in group]
    for index, (placed_pin, listed_pin) in enumerate(zip(placed, listed)):
        if placed_pin != listed_pin:
            return [f"{revision} pin order: pin {index + 1} from the west is {placed_pin} in {path}, "
                    f"{listed_pin} in {order_path}"]
    if len(placed) != len(listed):
        return [f"{revision} pin order: {len(placed)} pins in {path}, {len(listed)} in {order_path}"]
    sizes = [len(group) for group in order]
    listed_sizes = [len(pins) for _, pins in groups]
    if sizes != listed_sizes:
        return [f"{revision} pin groups: the spacings give groups of {sizes}, {order_path} of {listed_sizes}"]
    return []


def read_table(path):
    """Return the table's figures for each revision, and the faults of its lines."""
    if not os.path.isfile(path):
        raise FigureError(f"{path}: no such file")
    revisions = None
    table = {}
    faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if revisions is None:
                if words[0] != "figure" or len(words) < 2:
                    raise FigureError(f"{path}: line {number}: the heading must be 'figure' and the revisions")
                revisions = words[1:]
                table = {revision: {} for revision in revisions}
                continue
            if len(words) != len(revisions) + 1:
                faults.append(f"{path}: line {number} has {len(words) - 1} values for {len(revisions)} revisions")
                continue
            for revision, value in zip(revisions, words[1:]):
                if words[0] in table[revision]:
                    faults.append(f"{path}: line {number}: {words[0]} is given twice")
                table[revision][words[0]] = value
    if revisions is None:
        raise FigureError(f"{path}: no heading line")
    return table, faults


def compare(revision, path, figures, expected, tolerance):
    """Return the faults of one DEF's figures against its column of the table."""
    faults = []
    for name in sorted(expected.keys() - figures.keys()):
        faults.append(f"{revision} {name}: in the table, not in {path}")
    for name in sorted(figures.keys() - expected.keys()):
        faults.append(f"{revision} {name}: {path} gives {figures[name]}, the table has no such line")
    for name in sorted(figures.keys() & expected.keys()):
        measured, documented = figures[name], expected[name]
        if isinstance(measured, str):
            if measured != documented:
                faults.append(f"{revision} {name}: table {documented}, DEF {measured}")
            continue
        try:
            value = float(documented)
        except ValueError:
            faults.append(f"{revision} {name}: the table's value '{documented}' is not a number")
            continue
        if isinstance(measured, int):
            if value != measured:
                faults.append(f"{revision} {name}: table {documented}, DEF {measured}")
        elif abs(value - measured) > tolerance:
            faults.append(f"{revision} {name}: table {documented} um, DEF {measured:.5f} um, "
                          f"{abs(value - measured):.4f} um apart")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="REVISION=DEF",
                        help="a DEF of the revision, which must exist")
    parser.add_argument("--def-if-present", dest="optional", action="append", default=[], metavar="REVISION=DEF",
                        help="a DEF of the revision, compared only when it exists")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of the macros")
    parser.add_argument("--table", help="table of the documented figures, one column for each revision")
    parser.add_argument("--pin-order", help="pin order file that the pins were placed from")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="largest difference of a length, um (default 0.0005)")
    args = parser.parse_args()

    # Read the inputs
    faults = []
    compared = []
    skipped = []
    try:
        sizes = read_lef(args.lef)
        table, table_faults = read_table(args.table) if args.table else (None, [])
        groups = read_pin_order(args.pin_order) if args.pin_order else None
    except FigureError as error:
        print(f"outline figures: FAIL {error}")
        return 1
    faults += table_faults
    layouts = []
    for entry, required in [(entry, True) for entry in args.defs] + [(entry, False) for entry in args.optional]:
        revision, _, path = entry.partition("=")
        if not revision or not path:
            faults.append(f"'{entry}' is not REVISION=DEF")
        elif required or os.path.exists(path):
            layouts.append((revision, path))
        else:
            skipped.append(f"{revision} ({path} is missing)")
    if not layouts:
        faults.append("no DEF to measure")

    # Measure each DEF and compare it with the table
    for revision, path in layouts:
        print(f"outline figures: {revision}, {path}", flush=True)
        try:
            figures, notes, order = measure(path, sizes)
        except FigureError as error:
            faults.append(f"{revision}: {error}")
            continue
        for note in notes:
            print(f"  {note}")
        if groups is not None:
            found = compare_order(revision, path, order, groups, args.pin_order)
            faults += found
            if not found:
                print(f"  order    as {args.pin_order}, groups " + ", ".join(f"{name} {len(pins)}" for name, pins in groups))
        if table is None:
            continue
        if revision not in table:
            faults.append(f"{revision}: the table has no column for this revision")
            continue
        found = compare(revision, path, figures, table[revision], args.tolerance)
        faults += found
        if not found:
            print(f"outline figures: {revision}, {path}: {len(figures)} figures equal the table "
                  f"(lengths within {args.tolerance} um)")
            compared.append(f"{revision} {path}")

    # Report
    if skipped:
        print(f"outline figures: not compared: {', '.join(skipped)}")
    for fault in faults:
        print(f"outline figures: FAIL {fault}")
    if faults:
        print(f"outline figures: FAIL, {len(faults)} faults")
        return 1
    if table is not None:
        print(f"outline figures: pass, compared with the table: {', '.join(compared)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
