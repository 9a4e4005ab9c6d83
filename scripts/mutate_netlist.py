#!/usr/bin/env python3
"""Bad copies of a netlist for the netlist checks: a bypassed clamp or a broken scan chain"""

import argparse
import re
import sys

import netlist_reader as reader
import scan_chains


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutation", choices=["bypass-clamp", "break-chain"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part-netlist", help="definition of pme_part")
    parser.add_argument("--instance", default="u_part3", help="partition whose clamp is bypassed")
    parser.add_argument("--pin", default="blk_valid", help="partition output whose clamp is bypassed")
    parser.add_argument("--chain", type=int, default=0, help="chain that is broken")
    parser.add_argument("--position", type=int, default=1000, help="flop whose scan input is tied low")
    return parser.parse_args()


def module_span(text, name):
    pattern = r"^module\s+%s\s*[(;#]" % re.escape(("\\" + name + " ") if re.search(r"[^\w]", name) else name)
    match = re.search(pattern, text, flags=re.M)
    if not match:
        raise reader.NetlistError("module %s not found in the text" % name)
    end = text.index("endmodule", match.end())
    return match.start(), end


def instance_span(text, start, end, local):
    escaped = re.search(r"[^\w]", local) is not None
    token = re.escape("\\" + local) + r"\s" if escaped else r"\b" + re.escape(local) + r"\b"
    match = re.compile(r"^\s*\S+\s+" + token + r"\s*\(", re.M).search(text, start, end)
    if not match:
        raise reader.NetlistError("instance %s not found" % local)
    close = text.index(";", match.end())
    return match.start(), close + 1


def connection(statement, pin):
    match = re.search(r"\.%s\s*\(" % re.escape(pin), statement)
    if not match:
        raise reader.NetlistError("pin %s not connected in %r" % (pin, statement[:80]))
    depth = 1
    position = match.end()
    while depth:
        character = statement[position]
        if character == "\\":
            position = re.compile(r"\S*").match(statement, position).end()
            continue
        depth += character == "("
        depth -= character == ")"
        position += 1
    return match.end(), position - 1


def locate(modules, top, hierarchical):
    """Module and local name of a flattened instance name."""
    parts = hierarchical.split("/")
    module = top
    for part in parts[:-1]:
        found = [cell for cell, name, pins in modules[module].instances if name == part]
        if not found:
            raise reader.NetlistError("no instance %s in %s" % (part, module))
        module = found[0]
    return module, parts[-1]


def bypass_clamp(args, text, modules):
    import check_clamps
    library = reader.read_liberty()
    part = reader.read_modules(args.part_netlist)["pme_part"]
    design = reader.Design(reader.flatten(modules, args.top, keep=("pme_part",)), library, {"pme_part": part})
    checker = check_clamps.ClampChecker(design, "*iso*", "test_mode")
    pins = design.cells[args.instance][1]
    net = pins[args.pin if args.pin in pins else args.pin]
    clamps = [(name, pin) for name, pin in design.loads.get(net, [])
              if name != "<port>" and checker.is_and2(name)]
    if not clamps:
        raise reader.NetlistError("no clamp on %s.%s" % (args.instance, args.pin))
    name, pin = clamps[0]
    module, local = locate(modules, args.top, name)
    start, end = module_span(text, module)
    first, last = instance_span(text, start, end, local)
    statement = text[first:last]
    output = checker.single_output(name)
    out_start, out_end = connection(statement, output)
    in_start, in_end = connection(statement, pin)
    driven = statement[out_start:out_end].strip()
    source = statement[in_start:in_end].strip()
    spare = "\\clamp_bypass_%s " % re.sub(r"\W", "_", local)
    patched = statement[:out_start] + spare + statement[out_end:]
    patched = "wire %s;\n" % spare + patched + "\n  assign %s = %s;" % (driven, source)
    print("bypassed clamp %s (%s): %s now driven straight from %s" % (name, module, driven, source))
    return text[:first] + patched + text[last:]


def break_chain(args, text, modules):
    library = reader.read_liberty(reader.liberty_files() + reader.macro_liberty_files(
        ["fakeram_256x64", "fakeram_256x128"]))
    definitions = {}
    if args.part_netlist:
        definitions["pme_part"] = reader.read_modules(args.part_netlist)["pme_part"]
    design = reader.Design(reader.flatten(modules, args.top, keep=tuple(definitions)), library, definitions)
    flops, inversions = scan_chains.trace(design, args.chain)
    if args.position >= len(flops):
        raise reader.NetlistError("chain %d has only %d flops" % (args.chain, len(flops)))
    module, local = locate(modules, args.top, flops[args.position])
    start, end = module_span(text, module)
    first, last = instance_span(text, start, end, local)
    statement = text[first:last]
    si_start, si_end = connection(statement, "SI")
    print("chain %d broken at flop %d (%s): SI tied low" % (args.chain, args.position, flops[args.position]))
    return text[:first] + statement[:si_start] + "1'b0" + statement[si_end:] + text[last:]


def main():
    args = arguments()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        modules = reader.read_modules(args.netlist)
        if args.mutation == "bypass-clamp":
            text = bypass_clamp(args, text, modules)
        else:
            text = break_chain(args, text, modules)
    except (reader.NetlistError, OSError, KeyError) as error:
        print("MUTATION ERROR: %s" % error)
        return 2
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
