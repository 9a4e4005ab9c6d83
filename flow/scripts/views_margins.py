#!/usr/bin/env python3
"""Write the boundary figures timed on the netlist over a timing model's arcs.

Each line of the figures file holds a port, a check (setup, hold,
clock_to_output for the latest arrival or clock_to_output_early for the
earliest) and its rise and fall figures. A figure holds one
comma-separated row for each clock port slew of the "# clock_slew" line,
separated by semicolons: over the input's slew of the "# data_slew" line for
setup and hold, over the model's load index for clock to output.
"""

import argparse
import re
import sys

TEMPLATE = "clock_data_slew_template"
LOAD_TEMPLATE = "clock_slew_load_template"


def read_margins(path):
    margins = {}
    slews = {}
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if fields[:2] in (["#", "clock_slew"], ["#", "data_slew"]):
                slews[fields[1]] = fields[2]
                continue
            if not fields or fields[0].startswith("#"):
                continue
            port, check, rise, fall = fields
            margins[(port, check)] = {"rise": rise, "fall": fall}
    return margins, slews


def shifted(table, amount):
    return '", "'.join(",".join(f"{float(value) + amount:.5f}" for value in row.split(","))
                       for row in re.split(r'[;]|", "', table))


def split_output_arcs(lines, margins):
    """Write each output's clock-to-output arc twice, once for the latest and once for the earliest arrival.

    OpenSTA folds two arcs of one pin pair and role into one and reads no
    ocv_derate group, so the two are told apart by the level of clk: together
    they cover every state, and a reader with no case analysis on clk takes
    the later for setup and the earlier for hold.
    """
    result = []
    pin = None
    number = 0
    while number < len(lines):
        line = lines[number]
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if not re.match(r"\s*timing\(\) \{", line) or (pin, "clock_to_output_early") not in margins:
            result.append(line)
            number += 1
            continue
        end = number
        depth = 0
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            end += 1
            if depth == 0:
                break
        block = lines[number:end]
        number = end
        typed = next((index for index, text in enumerate(block) if "timing_type : rising_edge;" in text), None)
        if typed is None:
            result.extend(block)
            continue
        indent = re.match(r"\s*", block[typed]).group(0)
        for level, sdf in (("clk", "clk == 1'b1"), ("!clk", "clk == 1'b0")):
            result.extend(block[:typed + 1])
            result.append(f'{indent}when : "{level}";\n')
            result.append(f'{indent}sdf_cond : "{sdf}";\n')
            result.extend(block[typed + 1:])
    return result


def rewrite(lines, margins, slews, shifts):
    pin = None
    check = None
    constraint = None
    written = set()
    result = []
    expand = False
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
        if check == "clock_to_output" and re.match(r'\s*when : "!clk";', line):
            check = "clock_to_output_early"

        # A scalar constraint becomes a table over the clock port's slew.
        match = re.match(r"(\s*)(rise|fall)_constraint\((\w+)\) \{", line)
        if match:
            constraint = match.group(2)
            key = (pin, check)
            if margins is not None and key in margins and match.group(3) == "scalar" and slews:
                indent = match.group(1)
                result.append(f"{indent}{constraint}_constraint({TEMPLATE}) {{\n")
                result.append(f'{indent}  index_1("{slews["clock_slew"]}");\n')
                result.append(f'{indent}  index_2("{slews["data_slew"]}");\n')
                continue
        match = re.match(r"(\s*)cell_(rise|fall)\((\w+)\) \{", line)
        if match:
            constraint = match.group(2)
            key = (pin, check)
            if margins is not None and key in margins and ";" in margins[key][constraint]:
                indent = match.group(1)
                result.append(f"{indent}cell_{constraint}({LOAD_TEMPLATE}) {{\n")
                result.append(f'{indent}  index_1("{slews["clock_slew"]}");\n')
                expand = True
                continue
        elif re.match(r"\s*\w+_transition\(", line):
            constraint = None
        if expand and re.match(r"\s*index_1\(", line):
            result.append(line.replace("index_1", "index_2"))
            expand = False
            continue

        match = re.match(r'(\s*values\(")(.*)("\);\s*)$', line, re.S)
        if match and check and constraint:
            key = (pin, check)
            value = None
            if margins is not None and key in margins:
                value = margins[key][constraint]
                rows = value.split(";")
                if check.startswith("clock_to_output") and any(row.count(",") != match.group(2).count(",") for row in rows):
                    sys.exit(f"views_margins: {pin} {check} has {match.group(2).count(',') + 1} loads in the model")
                value = '", "'.join(rows)
            if key in shifts:
                value = shifted(value or match.group(2), shifts[key])
            if value is not None:
                line = match.group(1) + value + match.group(3)
                written.add(key)
            constraint = None
        result.append(line)

    missing = sorted((set(margins or {}) | set(shifts)) - written)
    if missing:
        sys.exit(f"views_margins: the model has no {missing[0][1]} arc on {missing[0][0]} "
                 f"({len(missing)} figures unused)")
    if margins is not None and slews:
        result = add_template(result, slews)
    return result, len(written)


def add_template(lines, slews):
    last = max(number for number, line in enumerate(lines) if re.match(r"\s*lu_table_template\(", line))
    end = next(number for number in range(last, len(lines)) if lines[number].strip() == "}")
    loads = re.search(r'index_1\("([^"]*)"\)', lines[last + 1] + lines[last + 2]).group(1)
    template = [f"  lu_table_template({TEMPLATE}) {{\n",
                "    variable_1 : related_pin_transition;\n",
                "    variable_2 : constrained_pin_transition;\n",
                f'    index_1("{slews["clock_slew"]}");\n',
                f'    index_2("{slews["data_slew"]}");\n',
                "  }\n",
                f"  lu_table_template({LOAD_TEMPLATE}) {{\n",
                "    variable_1 : input_net_transition;\n",
                "    variable_2 : total_output_net_capacitance;\n",
                f'    index_1("{slews["clock_slew"]}");\n',
                f'    index_2("{loads}");\n',
                "  }\n"]
    return lines[:end + 1] + template + lines[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("margins", nargs="?", help="port, check, rise and fall figures a line")
    parser.add_argument("--shift", nargs=3, action="append", default=[], metavar=("PORT", "CHECK", "PS"),
                        help="add PS to a port's setup or hold arcs (the check's demo)")
    parser.add_argument("--output", help="write here instead of over the model")
    args = parser.parse_args()
    margins, slews = read_margins(args.margins) if args.margins else (None, None)
    shifts = {(port, check): float(value) for port, check, value in args.shift}
    with open(args.liberty) as channel:
        lines = channel.readlines()
    if margins is not None:
        lines = split_output_arcs(lines, margins)
    lines, count = rewrite(lines, margins, slews, shifts)
    output = args.output or args.liberty
    with open(output, "w") as channel:
        channel.writelines(lines)
    print(f"views_margins: {count} arcs of {output} rewritten")


if __name__ == "__main__":
    main()
