#!/usr/bin/env python3
"""Outline from a routed layout's content at a target utilization"""

import argparse
import re
import sys

ROW_UM = 0.27
SITE_UM = 0.054
MARGIN_UM = 2.16
ASPECT = 2.2
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = "TAPCELL_ASAP7_75t_R"


class OutlineError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise OutlineError(f"{path}: {error.strerror}")
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise OutlineError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise OutlineError(f"{path}: no UNITS, DIEAREA or whole COMPONENTS section")
    dbu = int(units.group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        raise OutlineError(f"{path}: no ROW statements")
    content = {"cells": 0.0, "taps": 0.0, "end caps": 0.0, "macros": 0.0}
    counts = dict.fromkeys(content, 0)
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise OutlineError(f"{path}: {len(components)} components read, the section says {section.group(1)}")
    for name, master in components:
        if FILL.match(master):
            continue
        if master not in sizes:
            raise OutlineError(f"{path}: no size for {master} ({name})")
        width, height = sizes[master]
        if master == TAP:
            kind = "end caps" if name.startswith("PHY") else "taps"
        elif height > 10 * ROW_UM:
            kind = "macros"
        else:
            kind = "cells"
        content[kind] += width * height
        counts[kind] += 1
    row_heights = sorted({int(y) for _, y, _, _ in rows})
    row_length = sum(int(count) * int(step) for _, _, count, step in rows) / dbu
    return {
        "die": [int(value) / dbu for value in die.groups()],
        "content": content,
        "counts": counts,
        "rows": len(row_heights),
        "row_length_um": row_length,
    }


def outline(rows):
    core_height = ROW_UM * rows
    core_width = ASPECT * ROW_UM * rows + (ASPECT - 1) * 2 * MARGIN_UM
    sites = core_width / SITE_UM
    if abs(sites - round(sites)) > 1e-6:
        raise OutlineError(f"{rows} rows give a core {core_width:.4f} um wide, not whole sites")
    return core_width, core_height


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the measuring pass")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro abstracts")
    parser.add_argument("--target-pct", type=float, default=52.0)
    parser.add_argument("--output", help="file for the settings of the derived outline")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        layout = read_def(args.def_file, sizes)
        measured_rows = layout["rows"]
        measured_width, measured_height = outline(measured_rows)
        die = layout["die"]
        if abs(die[2] - die[0] - measured_width - 2 * MARGIN_UM) > 0.001 or \
                abs(die[3] - die[1] - measured_height - 2 * MARGIN_UM) > 0.001:
            raise OutlineError(f"the measured die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um does not follow "
                               f"the rules for its {measured_rows} rows")
    except OutlineError as error:
        print(f"outline: FAIL {error}")
        return 1

    content = layout["content"]
    counts = layout["counts"]
    print(f"outline: measured in {args.def_file}: {measured_rows} rows, core {measured_width:.3f} x "
          f"{measured_height:.3f} um")
    for kind in content:
        print(f"outline:   {kind:9s} {counts[kind]:7d} {content[kind]:10.1f} um2")
    measured_core = measured_width * measured_height
    total = sum(content.values())
    print(f"outline:   total {total:.1f} um2, utilization {100 * total / measured_core:.2f}%")

    # Taps scale with the row length, end caps with the rows outside the macro band
    tap_per_um2 = content["taps"] / measured_core
    fixed = content["cells"] + content["macros"]
    end_cap_area = content["end caps"] / counts["end caps"] if counts["end caps"] else 0.0
    print("outline: rows  core (um)           die (um)            die (um2)  taps+caps (um2)  utilization")
    best = None
    target = args.target_pct
    for rows in range(measured_rows - 40, measured_rows + 1):
        width, height = outline(rows)
        core = width * height
        caps = content["end caps"] - 2 * (measured_rows - rows) * end_cap_area
        taps = tap_per_um2 * core
        utilization = 100 * (fixed + taps + caps) / core
        die_width, die_height = width + 2 * MARGIN_UM, height + 2 * MARGIN_UM
        if abs(utilization - target) < 1.5:
            print(f"outline: {rows:4d}  {width:8.3f} x {height:7.3f}  {die_width:8.3f} x {die_height:7.3f}  "
                  f"{die_width * die_height:9.0f}  {taps + caps:15.1f}  {utilization:10.2f}%")
        if best is None or abs(utilization - target) < abs(best[1] - target):
            best = (rows, utilization, width, height)
    rows, utilization, width, height = best
    die_width, die_height = width + 2 * MARGIN_UM, height + 2 * MARGIN_UM
    print(f"outline: derived {rows} rows, die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2), "
          f"core {width:.3f} x {height:.3f} um, utilization {utilization:.2f}% by estimate")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(f"DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
            handle.write(f"CORE_AREA = {MARGIN_UM} {MARGIN_UM} {MARGIN_UM + width:.3f} {MARGIN_UM + height:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
