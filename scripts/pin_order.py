#!/usr/bin/env python3
"""Pin order of the north edge"""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")


def read_ports(path):
    ports = {}
    with open(path) as source:
        for line in source:
            match = PORT.match(line)
            if match:
                high = int(match.group(2)) if match.group(2) else None
                ports[match.group(4)] = high
    return ports


def bit(ports, name, index):
    return name if ports[name] is None else f"{name}[{index}]"


def width(ports, name):
    return 1 if ports[name] is None else ports[name] + 1


def neighbour_order(ports):
    groups = []

    # Dispatch lanes, lane 0 westmost
    dispatch = []
    for lane in range(width(ports, "dsp_valid")):
        dispatch.append(bit(ports, "dsp_valid", lane))
        dispatch += [bit(ports, "dsp_uop", 128 * lane + i) for i in range(128)]
    dispatch.append("dsp_ready")
    groups.append(("dispatch", dispatch))

    groups.append(("clock", ["clk"]))

    # Result ports interleaved bit by bit
    count = width(ports, "res_valid")
    results = []
    for port in range(count):
        results += [bit(ports, "res_valid", port), bit(ports, "res_ready", port)]
    tag_bits = width(ports, "res_tag") // count
    for i in range(tag_bits):
        results += [bit(ports, "res_tag", tag_bits * port + i) for port in range(count)]
    value_bits = width(ports, "res_value") // count
    for i in range(value_bits):
        results += [bit(ports, "res_value", value_bits * port + i) for port in range(count)]
    groups.append(("results", results))

    # Late issue lanes, lane 0 to the west
    issue = []
    lanes = width(ports, "iss_valid")
    lane_bits = width(ports, "iss_data") // lanes
    for lane in range(lanes):
        issue += [bit(ports, "iss_valid", lane), bit(ports, "iss_ready", lane)]
        issue += [bit(ports, "iss_data", lane_bits * lane + i) for i in range(lane_bits)]
    groups.append(("issue", issue))

    # Tag release, events, reset and scan
    control = []
    for name in ("rel_req_valid", "rel_req_tag", "rel_req_ready", "rel_valid", "rel_tag",
                 "evt_bank_stall", "rst_n", "scan_en"):
        control += [bit(ports, name, i) for i in range(width(ports, name))]
    for chain in range(width(ports, "scan_in")):
        control += [bit(ports, "scan_in", chain), bit(ports, "scan_out", chain)]
    groups.append(("control", control))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/doq.sv")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.rtl)
    groups = neighbour_order(ports)

    # Check that every bit is placed once
    placed = [pin for _, pins in groups for pin in pins]
    expected = {bit(ports, name, i) for name in ports for i in range(width(ports, name))}
    missing = sorted(expected - set(placed))
    extra = sorted(set(placed) - expected)
    repeated = len(placed) - len(set(placed))
    if missing or extra or repeated:
        print(f"pin order: {len(missing)} bits missing {missing[:4]}, {len(extra)} unknown {extra[:4]}, "
              f"{repeated} repeated", file=sys.stderr)
        return 1

    with open(args.output, "w") as output:
        for group, pins in groups:
            for pin in pins:
                output.write(f"{group} {pin}\n")
    print(f"pin order: {len(placed)} pins in {len(groups)} groups written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
