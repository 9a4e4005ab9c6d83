#!/usr/bin/env python3
"""Write the boundary figures timed on the netlist over a timing model's arcs.

Each line of the figures file holds a port, a check (setup, hold or
clock_to_output) and its rise and fall figure; a clock-to-output figure is a
comma-separated row over the table's load index.
"""

import argparse
import re
import sys


def read_margins(path):
    margins = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            port, check, rise, fall = fields
            margins[(port, check)] = {"rise": rise, "fall": fall}
    return margins


def rewrite(lines, margins, shifts):
    pin = None
    check = None
    constraint = None
    written = set()
    result = []
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            check = None
        match = re.match(r"\s*timing_type : (setup_rising|hold_rising|rising_edge);", line)
        if match:
            check = {"setup_rising": "setup", "hold_rising": "hold",
                     "rising_edge": "clock_to_output"}[match.group(1)]
        elif re.match(r"\s*timing_type :", line):
            check = None
        match = re.match(r"\s*(?:(rise|fall)_constraint\(scalar\)|cell_(rise|fall)\()", line)
        if match:
            constraint = match.group(1) or match.group(2)
        elif re.match(r"\s*\w+_transition\(", line):
            constraint = None
        match = re.match(r'(\s*values\(")[^"]*("\);.*)', line, re.S)
        if match and check and constraint:
            key = (pin, check)
            if key in shifts:
                value = float(re.search(r'values\("([^"]*)"', line).group(1)) + shifts[key]
                line = match.group(1) + f"{value:.5f}" + match.group(2)
                written.add(key)
            elif margins is not None:
                if key not in margins:
                    sys.exit(f"views_margins: no {check} margin for {pin}")
                value = margins[key][constraint]
                old = re.search(r'values\("([^"]*)"', line).group(1)
                if value.count(",") != old.count(","):
                    sys.exit(f"views_margins: {pin} {check} has {old.count(',') + 1} entries in the model")
                line = match.group(1) + value + match.group(2)
                written.add(key)
            constraint = None
        result.append(line)
    missing = sorted((set(margins or {}) | set(shifts)) - written)
    if missing:
        sys.exit(f"views_margins: the model has no {missing[0][1]} arc on {missing[0][0]} "
                 f"({len(missing)} margins unused)")
    return result, len(written)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("margins", nargs="?", help="port, check, rise and fall margin a line")
    parser.add_argument("--shift", nargs=3, action="append", default=[], metavar=("PORT", "CHECK", "PS"),
                        help="add PS to a port's setup or hold arcs instead (the check's demo)")
    parser.add_argument("--output", help="write here instead of over the model")
    args = parser.parse_args()
    margins = read_margins(args.margins) if args.margins else None
    shifts = {(port, check): float(value) for port, check, value in args.shift}
    with open(args.liberty) as channel:
        lines = channel.readlines()
    lines, count = rewrite(lines, margins, shifts)
    output = args.output or args.liberty
    with open(output, "w") as channel:
        channel.writelines(lines)
    print(f"views_margins: {count} setup and hold arcs of {output} rewritten")


if __name__ == "__main__":
    main()
