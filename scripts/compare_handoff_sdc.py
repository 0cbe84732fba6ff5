#!/usr/bin/env python3
"""Compare port slack timed with the hand-off SDC against the project's own constraints.

Each pair names two tables written by flow/handoff_port_slack.tcl for one revision, mode and
corner: one timed with the project's constraints, which count the budgets as sign-off does, and
one with the hand-off SDC file. A hand-off budget must never be kinder than the signed-off one,
so the check fails where any port's worst setup or hold slack is larger with the hand-off file
(beyond a tolerance for the timer's rounding), where a port is timed in one table and not the
other, where the tables list different ports, and on any line that it cannot read.
"""

import argparse
import sys

TOLERANCE_PS = 0.01


def read_table(path):
    """Return {(port, direction): (setup, hold)} with None for an untimed check."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header line")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise ValueError(f"{path}: line {number} cannot be read: {line!r}")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise ValueError(f"{path}: line {number} has no number: {field!r}")
        table[(fields[0], fields[1])] = tuple(values)
    if not table:
        raise ValueError(f"{path}: no ports")
    return table


def compare(name, signoff_path, handoff_path):
    """Print the pair's summary and return its faults."""
    signoff = read_table(signoff_path)
    handoff = read_table(handoff_path)
    faults = []
    for key in sorted(set(signoff) ^ set(handoff)):
        faults.append(f"{name}: {key[0]} is listed in only one table")
    gains = {"setup": [], "hold": []}
    for key in sorted(set(signoff) & set(handoff)):
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = signoff[key][index], handoff[key][index]
            if (ours is None) != (theirs is None):
                faults.append(f"{name}: {key[0]} {check} is timed with one set of constraints only")
                continue
            if ours is None:
                continue
            gain = theirs - ours
            gains[check].append((gain, key[0], ours, theirs))
            if gain > TOLERANCE_PS:
                faults.append(f"{name}: {key[0]} {check} slack {theirs:.3f} ps with the hand-off SDC, "
                              f"{ours:.3f} ps with the sign-off constraints ({gain:+.3f} ps)")
    parts = []
    for check in ("setup", "hold"):
        if not gains[check]:
            faults.append(f"{name}: no port has a timed {check} path")
            continue
        most = max(gains[check])
        least = min(gains[check])
        worst_ours = min(item[2] for item in gains[check])
        worst_theirs = min(item[3] for item in gains[check])
        parts.append(f"{check} worst {worst_ours:.1f} / {worst_theirs:.1f} ps, difference "
                     f"{least[0]:+.1f} ({least[1]}) to {most[0]:+.1f} ({most[1]})")
    verdict = "FAIL" if faults else "pass"
    print(f"handoff compare: {name}: {len(signoff)} ports, sign-off / hand-off: {'; '.join(parts)}: {verdict}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_TSV", "HANDOFF_TSV"))
    args = parser.parse_args()
    faults = []
    for name, signoff_path, handoff_path in args.pair:
        try:
            faults += compare(name, signoff_path, handoff_path)
        except ValueError as error:
            faults.append(f"{name}: {error}")
    for fault in faults:
        print(f"handoff compare: FAIL {fault}")
    if faults:
        print(f"handoff compare: FAIL, {len(faults)} faults")
        return 1
    print(f"handoff compare: pass, {len(args.pair)} pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
