#!/usr/bin/env python3
"""Share of the base revision's instances that an ECO touches"""

import argparse
import os
import re
import sys

EPILOG = """\
Components are matched by name between the base DEF and the ECO DEF. An instance is touched
when it is added, removed, on another master (a new size or Vt) or moved (a new location or
orientation). Each touched instance counts once, however many of these apply to it, and the
share is the touched count over the base's instance count. Compare the base with the last
round's DEF to get the share of all rounds together.

Fill and decap cells (masters FILLER* and DECAP*) are left out of the base count and of the
changes, because the fill step of every round removes them and places them afresh. Every
other instance counts: logic, flops, buffers, tie cells, taps, end caps and macros.

The check fails above the limit, and on a missing file, a COMPONENTS section that can't be
read in full, two DEFs of different designs or units, or a base with no instances.
"""

FILL = re.compile(r"^(FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class DefError(Exception):
    pass


def read_components(path):
    """Return the design, the units and each component's master and placement, fill left out."""
    if not os.path.isfile(path):
        raise DefError(f"{path}: no such file")
    design = units = None
    declared = None
    components = {}
    fill = 0
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if declared is None:
                words = text.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = words[3]
                elif words[:1] == ["COMPONENTS"] and len(words) > 1 and words[1].isdigit():
                    declared = int(words[1])
                continue
            if text.startswith("END COMPONENTS"):
                break
            if not text:
                continue

            # Gather one component up to its semicolon
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            words = statement.split()
            if words[0] != "-" or len(words) < 4:
                raise DefError(f"{path}: unparsed component: {statement}")
            name, master = words[1], words[2]
            if FILL.match(master):
                fill += 1
            elif name in components:
                raise DefError(f"{path}: component {name} is given twice")
            else:
                match = PLACEMENT.search(statement)
                components[name] = (master, match.groups() if match else None)
            statement = ""
        else:
            raise DefError(f"{path}: no COMPONENTS section" if declared is None
                           else f"{path}: the COMPONENTS section has no end")
    if statement:
        raise DefError(f"{path}: unparsed component: {statement}")
    if declared != len(components) + fill:
        raise DefError(f"{path}: COMPONENTS declares {declared} entries, {len(components) + fill} were read")
    if design is None or units is None:
        raise DefError(f"{path}: no DESIGN or UNITS line before COMPONENTS")
    return design, units, components, fill


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", help="routed DEF of the base revision")
    parser.add_argument("eco", help="DEF after the ECO rounds")
    parser.add_argument("--limit-pct", type=float, default=3.0,
                        help="largest share of the base's instances that may be touched, in percent (default 3)")
    parser.add_argument("--list", help="file to write each touched instance to, with its changes")
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    try:
        for role, path in (("base", args.base), ("eco", args.eco)):
            print(f"eco share: reading the {role} components from {path}", flush=True)
            layouts.append(read_components(path))
            design, units, components, fill = layouts[-1]
            print(f"eco share: {role} {design}, {len(components)} instances counted, {fill} fill and decap left out")
        if layouts[0][:2] != layouts[1][:2]:
            raise DefError(f"the base is {layouts[0][0]} at {layouts[0][1]} units a micron, "
                           f"the ECO {layouts[1][0]} at {layouts[1][1]}")
        if not layouts[0][2]:
            raise DefError(f"{args.base}: no instances besides fill and decap")
    except DefError as error:
        print(f"eco share: FAIL {error}")
        return 1
    base, eco = layouts[0][2], layouts[1][2]

    # Compare by name
    changes = {}
    for name in base.keys() - eco.keys():
        changes[name] = ["removed"]
    for name in eco.keys() - base.keys():
        changes[name] = ["added"]
    vt_only = 0
    for name in base.keys() & eco.keys():
        (base_master, base_place), (eco_master, eco_place) = base[name], eco[name]
        found = []
        if base_master != eco_master:
            found.append(f"remastered {base_master} {eco_master}")
            vt_only += re.sub(r"_(R|L|SL)$", "", base_master) == re.sub(r"_(R|L|SL)$", "", eco_master)
        if base_place != eco_place:
            found.append("moved " + " ".join(" ".join(place or ("unplaced",)) for place in (base_place, eco_place)))
        if found:
            changes[name] = found

    # Report each kind and the share
    for kind in ("added", "removed", "remastered", "moved"):
        count = sum(any(change.startswith(kind) for change in found) for found in changes.values())
        note = f", {vt_only} by Vt alone" if kind == "remastered" else ""
        print(f"{kind:<12}{count:>8}  {100.0 * count / len(base):5.2f}%{note}")
    share = 100.0 * len(changes) / len(base)
    print(f"{'touched':<12}{len(changes):>8}  {share:5.2f}% of {len(base)} base instances, limit {args.limit_pct:g}%")
    if args.list:
        os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
        with open(args.list, "w") as stream:
            for name in sorted(changes):
                stream.write(f"{name} {'; '.join(changes[name])}\n")
        print(f"eco share: touched instances listed in {args.list}")
    if share > args.limit_pct:
        print(f"eco share: FAIL {len(changes)} of {len(base)} instances touched ({share:.2f}%), "
              f"over the limit of {args.limit_pct:g}%")
        return 1
    print(f"eco share: pass, {len(changes)} of {len(base)} instances touched ({share:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
