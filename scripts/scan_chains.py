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
    parser.add_argument("--stitch-log", help="flow log with the 'Scan chain N: M flops' lines")
    parser.add_argument("--plusargs", help="write the chain lengths and inversions for the testbench")
    return parser.parse_args()


def single_output(entry):
    outputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "output"]
    return outputs[0] if len(outputs) == 1 else None


def trace(design, chain):
    """Returns (flop names, inversion count) from scan_in[chain] to scan_out[chain]."""
    start = design.net_of("scan_in[%d]" % chain)
    end_port = "scan_out[%d]" % chain
    flops = []
    inversions = 0
    net = start
    visited = set()
    while True:
        # Walk buffers and inverters to the next scan input or the chain's port.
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
                output = single_output(entry)
                inputs = [p for p, data in entry["pins"].items() if data["direction"] == "input"]
                if output is None or len(inputs) != 1 or not entry["pins"][output]["function"]:
                    continue
                tree = reader.parse_function(entry["pins"][output]["function"])
                values = [reader.evaluate(tree, {inputs[0]: a}) for a in (0, 1)]
                if values == [0, 1]:
                    frontier.append((pins[output], parity))
                elif values == [1, 0]:
                    frontier.append((pins[output], parity + 1))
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
        modules = reader.read_modules(args.netlist)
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
        expected = {}
        if args.stitch_log:
            with open(args.stitch_log) as handle:
                for line in handle:
                    match = re.search(r"Scan chain (\d+): (\d+) flops", line)
                    if match:
                        expected[int(match.group(1))] = int(match.group(2))
            if not expected:
                raise reader.NetlistError("no 'Scan chain' line in %s" % args.stitch_log)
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
            flops, inversions = trace(design, chain)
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
