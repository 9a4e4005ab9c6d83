#!/usr/bin/env python3
"""Isolation clamps on every partition output of the top's netlist"""

import argparse
import fnmatch
import sys

import netlist_reader as reader


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="structural Verilog of pme_top")
    parser.add_argument("--part-netlist", required=True,
                        help="netlist or RTL stub that defines pme_part, for its pin directions")
    parser.add_argument("--top", default="pme_top")
    parser.add_argument("--partition", default="pme_part")
    parser.add_argument("--instances", type=int, default=8, help="pme_part instances expected")
    parser.add_argument("--iso-register", default="*iso*",
                        help="name pattern of the flops that hold MSK_CTRL.ISO")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--report", help="also write the table to this file")
    return parser.parse_args()


class ClampChecker:
    def __init__(self, design, iso_pattern, test_mode):
        self.design = design
        self.iso_pattern = iso_pattern
        self.test_mode = test_mode
        self.enable_cache = {}
        self.cone_cache = {}

    def cell_entry(self, name):
        cell, pins = self.design.cells[name]
        return cell, pins, self.design.library.lookup(cell)

    def output_function(self, name, pin):
        cell, pins, entry = self.cell_entry(name)
        if entry is None:
            return None
        function = entry["pins"][pin]["function"]
        return reader.parse_function(function) if function else None

    def single_output(self, name):
        cell, pins, entry = self.cell_entry(name)
        if entry is None:
            return None
        outputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "output"]
        return outputs[0] if len(outputs) == 1 else None

    # Evaluates a net with the given values on its sources (flop names, ports).
    # Sources not given are unknown, and a net from the switched domain is too.
    def net_value(self, net, sources, visiting=None):
        if net in self.design.constants:
            value = self.design.constants[net]
            return None if value not in "01" else int(value)
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        name, pin = drivers[0]
        if name == "<port>":
            return sources.get(pin)
        cell, pins, entry = self.cell_entry(name)
        if entry is None:
            return None
        if entry["state"] is not None:
            if name not in sources:
                return None
            state, inverse = entry["state"]
            stored = reader.evaluate(reader.parse_function(entry["next_state"]),
                                     {"D": sources[name], "SE": 0, "SI": 0})
            values = {state: stored, inverse: None if stored is None else 1 - stored}
            return reader.evaluate(reader.parse_function(entry["pins"][pin]["function"]), values)
        visiting = visiting or set()
        if net in visiting:
            return None
        visiting.add(net)
        tree = self.output_function(name, pin)
        if tree is None:
            return None
        values = {}
        for input_pin in reader.support(tree):
            connected = pins.get(input_pin)
            if isinstance(connected, tuple):
                values[input_pin] = int(connected[1]) if connected[1] in "01" else None
            elif connected is None:
                values[input_pin] = None
            else:
                values[input_pin] = self.net_value(connected, sources, visiting)
        visiting.discard(net)
        return reader.evaluate(tree, values)

    # The sources of a net's combinational cone: flops, ports and other blocks.
    def cone_sources(self, net):
        if net in self.cone_cache:
            return self.cone_cache[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.design.constants:
                continue
            drivers = self.design.drivers.get(current, [])
            if len(drivers) != 1:
                found.add(("undriven" if not drivers else "multiple", current))
                continue
            name, pin = drivers[0]
            if name == "<port>":
                found.add(("port", pin))
                continue
            cell, pins, entry = self.cell_entry(name)
            if entry is None:
                found.add(("block", name))
                continue
            if entry["state"] is not None:
                found.add(("flop", name))
                continue
            tree = self.output_function(name, pin)
            for input_pin in reader.support(tree) if tree else []:
                connected = pins.get(input_pin)
                if connected is not None and not isinstance(connected, tuple):
                    stack.append(connected)
        self.cone_cache[net] = found
        return found

    # A clamp enable is a net whose cone holds only ISO flops and test_mode,
    # and which is 0 with ISO set and test_mode low, and 1 otherwise.
    def enable_problem(self, net):
        if net in self.enable_cache:
            return self.enable_cache[net]
        sources = self.cone_sources(net)
        registers = sorted(name for kind, name in sources if kind == "flop")
        problem = None
        others = sorted("%s %s" % source for source in sources
                        if not (source[0] == "flop" and fnmatch.fnmatchcase(source[1], self.iso_pattern))
                        and source != ("port", self.test_mode))
        if others:
            problem = "enable cone reaches " + ", ".join(others[:4])
        elif not registers:
            problem = "enable cone holds no ISO register"
        else:
            cases = [(1, 0, 0), (0, 0, 1), (1, 1, 1), (0, 1, 1)]
            for iso, test, expected in cases:
                values = {name: iso for name in registers}
                values[self.test_mode] = test
                value = self.net_value(net, values)
                if value != expected:
                    problem = "enable is %s with ISO %d and %s %d (expected %d)" % (
                        "unknown" if value is None else value, iso, self.test_mode, test, expected)
                    break
        self.enable_cache[net] = (problem, registers)
        return problem, registers

    def is_and2(self, name):
        cell, pins, entry = self.cell_entry(name)
        if entry is None:
            return False
        inputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "input"]
        output = self.single_output(name)
        if output is None or len(inputs) != 2:
            return False
        tree = self.output_function(name, output)
        return tree is not None and all(
            reader.evaluate(tree, {inputs[0]: a, inputs[1]: b}) == (a & b) for a in (0, 1) for b in (0, 1))

    def is_buffer(self, name):
        cell, pins, entry = self.cell_entry(name)
        if entry is None:
            return False
        output = self.single_output(name)
        inputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "input"]
        if output is None or len(inputs) != 1:
            return False
        tree = self.output_function(name, output)
        return tree is not None and all(reader.evaluate(tree, {inputs[0]: a}) == a for a in (0, 1))

    # Whether the pin has no effect on a load with ISO set, whatever the other
    # unknown inputs are, which names a clamp that synthesis merged into logic.
    def merged_clamp(self, name, pin, registers):
        output = self.single_output(name)
        if output is None or not registers:
            return False
        cell, pins, entry = self.cell_entry(name)
        if entry["state"] is not None:
            return False
        tree = self.output_function(name, output)
        if tree is None:
            return False
        values = {register: 1 for register in registers}
        values[self.test_mode] = 0
        inputs = {}
        for other in reader.support(tree) - {pin}:
            connected = pins.get(other)
            if isinstance(connected, tuple) or connected is None:
                inputs[other] = None
            else:
                inputs[other] = self.net_value(connected, values)
        unknown = [other for other, value in inputs.items() if value is None]
        for code in range(1 << len(unknown)):
            trial = dict(inputs)
            for position, other in enumerate(unknown):
                trial[other] = (code >> position) & 1
            if reader.evaluate(tree, dict(trial, **{pin: 0})) != reader.evaluate(tree, dict(trial, **{pin: 1})):
                return False
        return True

    def check_pin(self, net):
        """Returns (status, detail lines) for one partition output net."""
        loads = self.design.loads.get(net, [])
        if not loads:
            return "unloaded", []
        failures = []
        clamps = []
        buffers = []
        stack = [(net, load) for load in loads]
        while stack:
            current, (name, pin) = stack.pop()
            if name == "<port>":
                failures.append("drives top port %s without a clamp" % pin)
                continue
            cell, pins, entry = self.cell_entry(name)
            if entry is None:
                failures.append("drives %s.%s (%s) without a clamp" % (name, pin, cell))
                continue
            if self.is_buffer(name):
                output = pins[self.single_output(name)]
                buffers.append(name)
                following = self.design.loads.get(output, [])
                if not following:
                    failures.append("buffer %s (%s) drives nothing" % (name, cell))
                stack.extend((output, load) for load in following)
                continue
            if self.is_and2(name):
                other = [p for p, value in pins.items() if p != pin and p != self.single_output(name)]
                enable = pins.get(other[0]) if len(other) == 1 else None
                if enable is None or isinstance(enable, tuple):
                    failures.append("%s (%s) has no enable on its other input" % (name, cell))
                    continue
                problem, registers = self.enable_problem(enable)
                if problem:
                    failures.append("AND load %s (%s) is no clamp: %s" % (name, cell, problem))
                else:
                    clamps.append("%s (%s) enable from %s" % (name, cell, ",".join(registers)))
                continue
            isos = sorted({r for clamp_net in self.enable_cache for r in self.enable_cache[clamp_net][1]})
            note = " (clamp merged into it: the pin is masked under ISO)" if self.merged_clamp(name, pin, isos) else ""
            failures.append("non-clamp load %s.%s (%s)%s" % (name, pin, cell, note))
        if failures:
            return "FAIL", failures
        status = "clamp" if not buffers else "clamp behind %d buffer(s)" % len(buffers)
        return status, clamps


def main():
    args = arguments()
    try:
        library = reader.read_liberty()
        modules = reader.read_modules(args.netlist)
        if args.top not in modules:
            raise reader.NetlistError("%s has no module %s" % (args.netlist, args.top))
        definitions = {name: module for name, module in modules.items() if name != args.top}
        if args.partition not in definitions:
            part_modules = reader.read_modules(args.part_netlist)
            if args.partition not in part_modules:
                raise reader.NetlistError("%s has no module %s" % (args.part_netlist, args.partition))
            definitions[args.partition] = part_modules[args.partition]
        partition = definitions[args.partition]
        top = reader.flatten(modules, args.top, keep=(args.partition,))
        design = reader.Design(top, library, {args.partition: partition})
        if args.test_mode not in modules[args.top].ports:
            raise reader.NetlistError("%s has no port %s" % (args.top, args.test_mode))
    except (reader.NetlistError, OSError, ValueError) as error:
        print("CLAMP CHECK ERROR: %s" % error)
        return 2

    instances = sorted(name for name, (cell, pins) in design.cells.items() if cell == args.partition)
    checker = ClampChecker(design, args.iso_register, args.test_mode)
    outputs = [port for port in partition.port_order if partition.ports.get(port) == "output"]
    lines = []
    failed = 0
    checked = 0
    # Enable nets are judged first, so a merged clamp can be told from plain logic.
    for instance in instances:
        pins = design.cells[instance][1]
        for port in outputs:
            for bit in partition.port_bits(port):
                net = pins.get(bit)
                if net is None or isinstance(net, tuple):
                    continue
                for name, pin in design.loads.get(net, []):
                    if name != "<port>" and checker.is_and2(name):
                        for other, value in design.cells[name][1].items():
                            if other != pin and not isinstance(value, tuple) and value != net:
                                checker.enable_problem(value)

    lines.append("%-10s %-18s %-24s %s" % ("instance", "pin", "status", "detail"))
    for instance in instances:
        pins = design.cells[instance][1]
        for port in outputs:
            for bit in partition.port_bits(port):
                net = pins.get(bit)
                checked += 1
                if net is None:
                    status, details = "unloaded", ["not connected"]
                elif isinstance(net, tuple):
                    status, details = "FAIL", ["output tied to a constant"]
                else:
                    status, details = checker.check_pin(net)
                failed += status == "FAIL"
                lines.append("%-10s %-18s %-24s %s" % (instance, bit, status, details[0] if details else ""))
                lines.extend("%-10s %-18s %-24s %s" % ("", "", "", detail) for detail in details[1:])

    problems = []
    if len(instances) != args.instances:
        problems.append("%d %s instances, expected %d" % (len(instances), args.partition, args.instances))
    if not outputs:
        problems.append("%s has no output" % args.partition)
    unloaded = sum(1 for line in lines if " unloaded " in line)
    summary = "%d partition output bits on %d instances, %d failing, %d unloaded" % (
        checked, len(instances), failed, unloaded)
    if failed or problems:
        lines.append("CLAMP CHECK FAIL: " + "; ".join(problems + [summary]))
    else:
        lines.append("CLAMP CHECK PASS: " + summary)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
