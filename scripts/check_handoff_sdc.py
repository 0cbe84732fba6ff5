#!/usr/bin/env python3
"""Hand-off SDC check"""

import argparse
import re
import sys

COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_load", "set_max_transition", "set_max_fanout",
    "set_input_delay", "set_output_delay",
}
QUERIES = {"get_ports", "get_clocks", "get_lib_cells", "all_inputs", "all_outputs", "current_design"}
FORBIDDEN = ["source", "at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "$", "{*}", "expr"]
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def split_words(text):
    """Split a command into Tcl words, keeping brackets and braces whole."""
    words = []
    word = ""
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced")
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise ValueError("unbalanced")
    if word:
        words.append(word)
    return words


def check_delay(words):
    """Return the faults of one set_input_delay or set_output_delay."""
    faults = []
    if "-clock" not in words or words.index("-clock") + 1 >= len(words):
        faults.append("no -clock")
    if ("-max" in words) == ("-min" in words):
        faults.append("not exactly one of -max and -min")
    values = [word for word in words[1:] if NUMBER.match(word)]
    if len(values) != 1:
        faults.append("no single plain number as its delay")
    return faults


def check_file(path):
    """Return the faults of one file and its count of port delays."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"can't read: {error.strerror}"], 0
    faults = []
    delays = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"line {number}"
        for word in FORBIDDEN:
            if word in text:
                faults.append(f"{where}: contains '{word}'")
        try:
            words = split_words(text)
        except ValueError:
            faults.append(f"{where}: can't be parsed")
            continue
        for word in words:
            query = re.match(r"\[\s*([^\s\]]+)", word)
            if query and query.group(1) not in QUERIES:
                faults.append(f"{where}: '{query.group(1)}' is not an object query of the hand-off SDC")
        if words[0] not in COMMANDS:
            faults.append(f"{where}: '{words[0]}' is not a command of the hand-off SDC")
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            faults += [f"{where}: {words[0]} has {fault}" for fault in check_delay(words)]
    if not delays:
        faults.append("no port delay")
    return faults, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.files:
        faults, delays = check_file(path)
        for fault in faults:
            print(f"FAIL {path}: {fault}")
        if faults:
            failed = True
        else:
            print(f"pass {path}: {delays} port delays, standard SDC only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
