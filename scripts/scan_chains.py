#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out"""

import argparse
import re
import sys

import netlist_reader as reader


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains expected")
    parser.add_argument("--first-chain", type=int, default=0, help="index of the first chain traced")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeram_256x128"])
    parser.add_argument("--blackbox", action="append", default=[],
                        help="FILE:MODULE of a block read for its pin directions only")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist whose modules are flattened into the top, such as a hardened block's")
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=VALUE held through the shift, such as test_mode=1")
    parser.add_argument("--stitch-log", action="append", default=[],
                        help="flow log with the 'Scan chain N: M flops' lines; FILE:OFFSET,.. "
                             "expects its chain N at each OFFSET + N")
    parser.add_argument("--plusargs", help="write the chain lengths and inversions for the testbench")
    return parser.parse_args()


def single_output(entry):
    outputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "output"]
    return outputs[0] if len(outputs) == 1 else None


TREES = {}


def function_tree(text):
    if text not in TREES:
        TREES[text] = reader.parse_function(text)
    return TREES[text]


def level(bit):
    """0 or 1 for a constant of the netlist, None for anything else."""
    if isinstance(bit, tuple):
        return int(bit[1]) if bit[1] in ("0", "1") else None
    return None


def held_constants(design, holds):
    """Nets that the tie cells, the netlist's constants and the held ports fix,
    through the combinational cells."""
    values = {net: int(value) for net, value in design.constants.items() if value in ("0", "1")}
    for port, value in holds.items():
        net = design.net_of(port)
        if ("<port>", port) not in design.drivers.get(net, []):
            raise reader.NetlistError("no input port %s to hold" % port)
        values[net] = value

    def settle(name):
        cell, pins = design.cells[name]
        entry = design.library.lookup(cell)
        if entry is None or entry["state"] is not None:
            return []
        inputs = {}
        for pin, data in entry["pins"].items():
            if data["direction"] == "input":
                bit = pins.get(pin)
                inputs[pin] = level(bit) if isinstance(bit, tuple) else values.get(bit)
        settled = []
        for output, data in entry["pins"].items():
            if data["direction"] != "output" or not data["function"] or output not in pins:
                continue
            result = reader.evaluate(function_tree(data["function"]), inputs)
            if result is not None and pins[output] not in values:
                values[pins[output]] = result
                settled.append(pins[output])
        return settled

    pending = []
    for name in design.cells:
        pending.extend(settle(name))
    pending.extend(values)
    while pending:
        net = pending.pop()
        for name, pin in design.loads.get(net, []):
            if name != "<port>":
                pending.extend(settle(name))
    return values


def passes(entry, pins, pin, constants):
    """The output and parity through which a cell passes its input pin, if the
    other inputs are held; None otherwise."""
    output = single_output(entry)
    if output is None or not entry["pins"][output]["function"] or output not in pins:
        return None
    values = {}
    for other, data in entry["pins"].items():
        if data["direction"] == "input" and other != pin:
            bit = pins.get(other)
            values[other] = level(bit) if isinstance(bit, tuple) else constants.get(bit)
            if values[other] is None:
                return None
    tree = function_tree(entry["pins"][output]["function"])
    results = [reader.evaluate(tree, dict(values, **{pin: a})) for a in (0, 1)]
    if results == [0, 1]:
        return pins[output], 0
    if results == [1, 0]:
        return pins[output], 1
    return None


def trace(design, chain, constants=None):
    """Returns (flop names, inversion count) from scan_in[chain] to scan_out[chain]."""
    if constants is None:
        constants = held_constants(design, {})
    start = design.net_of("scan_in[%d]" % chain)
    end_port = "scan_out[%d]" % chain
    flops = []
    inversions = 0
    net = start
    visited = set()
    while True:
        # Walk buffers, inverters and gates whose other inputs are held to the
        # next scan input or the chain's port.
        frontier = [(net, 0)]
        reached = []
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in design.loads.get(current, []):
                if name == "<port>":
                    if pin == end_port:
                        reached.append(("port", pin, parity))
                    elif pin.startswith("scan_out"):
                        raise reader.NetlistError("chain %d reaches %s" % (chain, pin))
                    continue
                cell, pins = design.cells[name]
                entry = design.library.lookup(cell)
                if entry is None:
                    continue
                if entry["state"] is not None:
                    if pin == "SI":
                        reached.append(("flop", name, parity))
                    continue
                passed = passes(entry, pins, pin, constants)
                if passed:
                    frontier.append((passed[0], parity + passed[1]))
        if len(reached) != 1:
            where = "scan_in[%d]" % chain if not flops else flops[-1]
            if not reached:
                raise reader.NetlistError("chain %d is broken after %s (%d flops): no scan input or port follows"
                                          % (chain, where, len(flops)))
            raise reader.NetlistError("chain %d forks after %s: %s" % (
                chain, where, ", ".join(item[1] for item in reached[:4])))
        kind, name, parity = reached[0]
        inversions += parity
        if kind == "port":
            return flops, inversions
        if name in visited:
            raise reader.NetlistError("chain %d loops at %s" % (chain, name))
        visited.add(name)
        flops.append(name)
        cell, pins = design.cells[name]
        entry = design.library.lookup(cell)
        output = single_output(entry)
        if output is None:
            raise reader.NetlistError("flop %s (%s) has more than one output" % (name, cell))
        function = entry["pins"][output]["function"]
        state = entry["state"][0]
        if function not in (state, entry["state"][1]):
            raise reader.NetlistError("cannot read the output of %s (%s)" % (name, cell))
        # The stored value is SI with scan enable high, so an output that reads
        # the inverse state inverts the chain.
        stored_inverted = reader.evaluate(reader.parse_function(entry["next_state"]), {"SE": 1, "SI": 1, "D": 0}) == 0
        inversions += (function != state) ^ stored_inverted
        net = pins[output]


def main():
    args = arguments()
    try:
        library = reader.read_liberty(reader.liberty_files() + reader.macro_liberty_files(args.macros))
        modules = {}
        for path in args.block:
            modules.update(reader.read_modules(path))
        modules.update(reader.read_modules(args.netlist))
        if args.top not in modules:
            raise reader.NetlistError("%s has no module %s" % (args.netlist, args.top))
        definitions = {}
        for item in args.blackbox:
            path, name = item.rsplit(":", 1)
            found = reader.read_modules(path)
            if name not in found:
                raise reader.NetlistError("%s has no module %s" % (path, name))
            definitions[name] = found[name]
        top = reader.flatten(modules, args.top, keep=tuple(definitions))
        design = reader.Design(top, library, definitions)
        holds = {}
        for item in args.hold:
            port, value = item.split("=")
            holds[port] = int(value)
        constants = held_constants(design, holds)
        expected = {}
        for item in args.stitch_log:
            path, offsets = item, [0]
            if re.search(r":[\d,]+$", item):
                path, text = item.rsplit(":", 1)
                offsets = [int(offset) for offset in text.split(",")]
            found = {}
            with open(path) as handle:
                for line in handle:
                    match = re.search(r"Scan chain (\d+): (\d+) flops", line)
                    if match:
                        found[int(match.group(1))] = int(match.group(2))
            if not found:
                raise reader.NetlistError("no 'Scan chain' line in %s" % path)
            for offset in offsets:
                for chain, length in found.items():
                    expected[offset + chain] = length
    except (reader.NetlistError, OSError, ValueError) as error:
        print("SCAN CHAINS ERROR: %s" % error)
        return 2

    failed = []
    plusargs = []
    scan_flops = sum(1 for cell, pins in design.cells.values()
                     if (library.lookup(cell) or {}).get("state") and "SI" in library.lookup(cell)["pins"])
    in_chains = 0
    print("%-6s %-7s %-10s %s" % ("chain", "flops", "inverted", "first and last flop"))
    for index in range(args.chains):
        chain = args.first_chain + index
        try:
            flops, inversions = trace(design, chain, constants)
        except reader.NetlistError as error:
            failed.append(str(error))
            print("%-6d %s" % (chain, error))
            continue
        in_chains += len(flops)
        print("%-6d %-7d %-10s %s .. %s" % (chain, len(flops), "yes" if inversions % 2 else "no",
                                           flops[0] if flops else "-", flops[-1] if flops else "-"))
        if chain in expected and expected[chain] != len(flops):
            failed.append("chain %d has %d flops, the stitch log says %d" % (chain, len(flops), expected[chain]))
        if not flops:
            failed.append("chain %d holds no flop" % chain)
        plusargs.append("+length%d=%d" % (index, len(flops)))
        plusargs.append("+invert%d=%d" % (index, inversions % 2))
    missing = sorted(set(range(args.first_chain, args.first_chain + args.chains)) - set(expected))
    if args.stitch_log and missing:
        failed.append("no stitch log gives the length of chain %s" % ", ".join(str(chain) for chain in missing))
    if not failed and in_chains != scan_flops:
        failed.append("%d scan flops in the netlist, %d in the chains" % (scan_flops, in_chains))
    if failed:
        print("SCAN CHAINS FAIL: " + "; ".join(failed))
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    print("SCAN CHAINS PASS: %d chains, %d flops" % (args.chains, in_chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
