#!/usr/bin/env python3
"""Layout picture of one revision"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# Layers of the picture, each drawn over the ones before it
# name, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
DENSITY_COLOURS = [0xd9f0d3, 0xa6dba0, 0x5aae61, 0x1b7837, 0x00441b]
LAYERS = [
    ("die", 0xffffff, 0x808080, 1),
    *[(f"density{level}", colour, colour, 0) for level, colour in enumerate(DENSITY_COLOURS)],
    ("macros", 0x2f5597, 0x1b3461, 0),
    ("lower", 0xb48fd6, 0xb48fd6, 0),
    ("m8", 0xff8c1a, 0xff8c1a, 0),
    ("m9", 0xd62728, 0xd62728, 0),
    ("cut", 0x404040, 0x404040, 1),
    ("pins", 0x111111, 0x111111, 0),
]
POWER_LAYERS = {"M5": "lower", "M6": "lower", "M8": "m8", "M9": "m9"}
PIN_DEPTH_UM = 3.0

# Density squares of five rows, shaded by the mean over five squares each way
BIN_UM = 1.35
SMOOTH_BINS = 5


def read_lef(paths):
    """Return {master: (width, height, class)} in um."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, ""]
                elif name and words[0] == "CLASS":
                    masters[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def statements(path):
    """Yield (section, statement) for the DEF sections that the picture needs."""
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS"}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                elif words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], line
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read_def(path, masters):
    """Return the die, cell boxes, macro boxes, pin boxes and power stripes by layer, in um."""
    units = 1000.0
    die = None
    cells = []
    macros = []
    pins = []
    stripes = {name: [] for name in set(POWER_LAYERS.values())}
    missing = set()
    for section, text in statements(path):
        if section == "UNITS":
            units = float(text.split()[3])
        elif section == "DIEAREA":
            values = [float(value) / units for value in re.findall(r"-?\d+", text)]
            die = db.DBox(values[0], values[1], values[2], values[3])
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                continue
            master = match.group(2)
            if master not in masters:
                missing.add(master)
                continue
            width, height, kind = masters[master]
            if kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
                continue
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            (macros if kind.startswith("BLOCK") else cells).append(db.DBox(x, y, x + width, y + height))
        elif section == "PINS":
            if re.search(r"\+ USE (POWER|GROUND)", text):
                continue
            match = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                              r".*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if not match:
                raise ValueError(f"pin without a placed shape: {text[:60]}")
            low_x, _, high_x, _, x, y = (int(value) / units for value in match.groups())
            pins.append(db.DBox(x + low_x, y - PIN_DEPTH_UM, x + high_x, y))
        elif section == "SPECIALNETS":
            for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE "
                                     r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text):
                metal, width, x1, y1, x2, y2 = match.groups()
                if metal not in POWER_LAYERS or width == "0":
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                half = int(width) / units / 2
                x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
                stripes[POWER_LAYERS[metal]].append(
                    db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if missing:
        raise ValueError(f"masters missing from the LEF files: {' '.join(sorted(missing))}")
    if die is None:
        raise ValueError("no DIEAREA")
    return die, cells, macros, pins, stripes


def density(die, cells):
    """Return the share of each square that cells cover, smoothed, and zero where no cell lies."""
    columns = int(die.right / BIN_UM) + 1
    rows = int(die.top / BIN_UM) + 1
    covered = numpy.zeros((columns, rows))
    for box in cells:
        for column in range(int(box.left / BIN_UM), int((box.right - 1e-6) / BIN_UM) + 1):
            width = min(box.right, (column + 1) * BIN_UM) - max(box.left, column * BIN_UM)
            for row in range(int(box.bottom / BIN_UM), int((box.top - 1e-6) / BIN_UM) + 1):
                height = min(box.top, (row + 1) * BIN_UM) - max(box.bottom, row * BIN_UM)
                covered[column, row] += width * height
    share = covered / BIN_UM**2
    reach = SMOOTH_BINS // 2
    padded = numpy.pad(share, reach)
    smooth = numpy.zeros_like(share)
    for shift_x in range(SMOOTH_BINS):
        for shift_y in range(SMOOTH_BINS):
            smooth += padded[shift_x:shift_x + columns, shift_y:shift_y + rows]
    smooth /= SMOOTH_BINS**2
    return numpy.where(share > 0, smooth, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # Read the layout
    print(f"picture: reading {arguments.def_file}")
    try:
        die, cells, macros, pins, stripes = read_def(arguments.def_file, read_lef(arguments.lef))
    except ValueError as error:
        print(f"picture: {error}")
        return 1
    found = {"cells": len(cells), "macros": len(macros), "pins": len(pins),
             **{name: len(boxes) for name, boxes in stripes.items()}}
    print("picture: " + ", ".join(f"{count} {name}" for name, count in found.items()))
    if not all(found.values()):
        print("picture: a part of the picture is empty")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(LAYERS)}
    top.shapes(layer["die"]).insert(die)
    for box in macros:
        top.shapes(layer["macros"]).insert(box)
    for box in pins:
        top.shapes(layer["pins"]).insert(box)

    # Shade the standard cells by density
    share = density(die, cells)
    for column, row in zip(*numpy.nonzero(share)):
        level = min(int(share[column, row] * len(DENSITY_COLOURS)), len(DENSITY_COLOURS) - 1)
        box = db.DBox(column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM)
        top.shapes(layer[f"density{level}"]).insert(box & die)

    # Peel the grid back in thirds
    # The grid would hide the cells at this scale, so the west third shows none of it, the
    # middle third the M5 and M6 stripes, and the east third also the M8 and M9 straps.
    third = die.width() / 3
    middle = db.DBox(die.left + third, die.bottom, die.right, die.top)
    east = db.DBox(die.left + 2 * third, die.bottom, die.right, die.top)
    for name, zone in (("lower", middle), ("m8", east), ("m9", east)):
        for box in stripes[name]:
            if box.overlaps(zone):
                top.shapes(layer[name]).insert(box & zone)
    for x in (middle.left, east.left):
        top.shapes(layer["cut"]).insert(db.DBox(x, die.bottom, x, die.top))

    # Set the colours and draw
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (name, fill, frame, dither) in enumerate(LAYERS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    margin = 2.0
    target = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 3, 0, target, False)
    print(f"picture: wrote {arguments.output}, {arguments.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
