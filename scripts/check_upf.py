#!/usr/bin/env python3
"""Power intent of pme_top: domains, supplies, isolation and the partitions in the switched domain"""

import argparse
import itertools
import os
import re
import shlex
import sys

import netlist_reader as reader

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("upf")
    parser.add_argument("--netlist", help="top netlist whose pme_part instances must be switched")
    parser.add_argument("--rtl", help="top RTL whose pme_part instances must be switched")
    parser.add_argument("--part-rtl", default=os.path.join(ROOT, "rtl", "pme_part.sv"),
                        help="RTL of pme_part, read for its port directions")
    parser.add_argument("--top", default="pme_top")
    parser.add_argument("--partition", default="pme_part")
    parser.add_argument("--clamp-module", default="pme_iso_clamp", help="clamp module in the top RTL")
    parser.add_argument("--clamp-control", default="iso_clamp", help="its control input, high to clamp")
    return parser.parse_args()


def commands(path):
    with open(path) as handle:
        physical = handle.read().splitlines()
    lines = []
    for number, line in enumerate(physical, 1):
        if lines and lines[-1][1].endswith("\\"):
            lines[-1] = (lines[-1][0], lines[-1][1][:-1] + " " + line)
        else:
            lines.append((number, line))

    found = []
    problems = []
    for number, line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue

        # UPF is Tcl, so a bit select outside braces would run as a command
        bare = line
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", " ", bare)
        if re.search(r"(?<!\\)\[", bare):
            problems.append("line %d: brackets outside braces, which Tcl runs as a command" % number)

        try:
            words = shlex.split(line.replace("{", " { ").replace("}", " } "))
        except ValueError as error:
            raise reader.NetlistError("line %d: %s" % (number, error))
        found.append((number, words))
    return found, problems


def options(words):
    """Command arguments as {option: [values]}, with braces grouped into lists."""
    parsed = {"": []}
    key = ""
    position = 1
    while position < len(words):
        word = words[position]
        if word.startswith("-") and not re.match(r"-?\d", word):
            key = word
            parsed.setdefault(key, [])
            position += 1
            continue
        if word == "{":
            depth = 1
            group = []
            position += 1
            while position < len(words) and depth:
                if words[position] == "{":
                    depth += 1
                elif words[position] == "}":
                    depth -= 1
                if depth:
                    group.append(words[position])
                position += 1
            parsed.setdefault(key, []).append(group)
            key = ""
            continue
        parsed.setdefault(key, []).append(word)
        key = ""
        position += 1
    return parsed


def first(parsed, option):
    values = parsed.get(option) or []
    return values[0] if values else None


def flat_words(values):
    return [word for value in values or [] for word in (value if isinstance(value, list) else [value])]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def partition_module(path, name):
    """The partition's ports, from the header of its RTL."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % re.escape(name), text, flags=re.S)
    if not match:
        raise reader.NetlistError("%s has no module %s" % (path, name))
    module = reader.Parser(reader.tokenize(match.group(0) + "\nendmodule\n"), path).module()
    if not any(direction == "output" for direction in module.ports.values()):
        raise reader.NetlistError("%s: no output port read on %s" % (path, name))
    return module


class Control:
    """A clamp control: its identity, the inversions from its source, and where it was found."""

    def __init__(self, identity, parity, source, steps):
        self.identity = identity
        self.parity = parity
        self.source = source
        self.steps = steps

    def path(self):
        if not self.steps:
            return ""
        counts = ["%d %s%s" % (self.steps.count(kind), kind, "s" if self.steps.count(kind) > 1 else "")
                  for kind in ("buffer", "inverter") if kind in self.steps]
        return " through " + " and ".join(counts)


class NetlistDesign:
    """Partitions and clamp gates of a netlist, controls traced through buffers and inverters."""

    def __init__(self, path, args):
        modules = reader.read_modules(path)
        if args.top not in modules:
            raise reader.NetlistError("%s has no module %s" % (path, args.top))
        partition = partition_module(args.part_rtl, args.partition)
        flat = reader.flatten(modules, args.top, keep=(args.partition,))
        self.library = reader.read_liberty()
        self.design = reader.Design(flat, self.library, {args.partition: partition})
        self.label = "netlist %s" % path
        self.counted = "clamp gates"

        self.names = set()
        for port in flat.ports:
            self.names.update(flat.port_bits(port))
        for lhs, rhs in flat.assigns:
            self.names.update(bit for bit in lhs + rhs if not isinstance(bit, tuple))
        for cell, name, connections in flat.instances:
            self.names.update(bit for bits in connections.values() for bit in bits if not isinstance(bit, tuple))
        self.buses = {name: flat.bits_of(name) for name in flat.ranges}

        self.instances = sorted(name for name, (cell, pins) in self.design.cells.items() if cell == args.partition)
        self.outputs = [bit for port in partition.port_order if partition.ports.get(port) == "output"
                        for bit in partition.port_bits(port)]
        self.gates = {}

    # single-output combinational cells: (output pin, function, kind)
    def gate(self, name):
        cell = self.design.cells[name][0]
        if cell not in self.gates:
            found = None
            entry = self.library.lookup(cell)
            if entry is not None and entry["state"] is None:
                outputs = [pin for pin, data in entry["pins"].items() if data["direction"] == "output"]
                if len(outputs) == 1 and entry["pins"][outputs[0]]["function"]:
                    tree = reader.parse_function(entry["pins"][outputs[0]]["function"])
                    inputs = sorted(reader.support(tree))
                    table = tuple(reader.evaluate(tree, dict(zip(inputs, bits)))
                                  for bits in itertools.product((0, 1), repeat=len(inputs)))
                    kind = {(0, 1): "buffer", (1, 0): "inverter", (0, 0, 0, 1): "and"}.get(table)
                    found = (outputs[0], tree, kind)
            self.gates[cell] = found
        return self.gates[cell]

    def kind(self, name):
        gate = self.gate(name)
        return gate[2] if gate else None

    # back from a net through buffers and inverters to the net that its source drives
    def source(self, net):
        parity = 0
        steps = []
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "<port>":
                break
            name = drivers[0][0]
            kind = self.kind(name)
            if kind not in ("buffer", "inverter"):
                break
            upstream = self.design.cells[name][1].get(next(iter(reader.support(self.gate(name)[1]))))
            if upstream is None or isinstance(upstream, tuple):
                break
            parity ^= kind == "inverter"
            steps.append(kind)
            net = upstream
        return net, parity, steps

    # A gate's output is known by its function of its own sources, so that a
    # copy that repair cloned from it counts as the same control.
    def identity(self, net):
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "<port>" or self.gate(drivers[0][0]) is None:
            return ("net", net)
        name = drivers[0][0]
        tree = self.gate(name)[1]
        pins = self.design.cells[name][1]
        feeds = {}
        for pin in reader.support(tree):
            connected = pins.get(pin)
            if connected is None:
                return ("net", net)
            if isinstance(connected, tuple):
                feeds[pin] = (None, int(connected[1]) if connected[1] in "01" else None)
            else:
                feeds[pin] = self.source(connected)[:2]
        variables = sorted({feed[0] for feed in feeds.values() if feed[0] is not None})
        table = []
        for bits in itertools.product((0, 1), repeat=len(variables)):
            values = dict(zip(variables, bits))
            table.append(reader.evaluate(tree, {pin: parity if source is None else values[source] ^ parity
                                                for pin, (source, parity) in feeds.items()}))
        return ("gate", tuple(variables), tuple(table))

    def control(self, net):
        source, parity, steps = self.source(net)
        return Control(self.identity(source), parity, source, steps)

    def clamp_controls(self, instance):
        """Controls of the instance's clamp gates, {(identity, parity): [Control, gates]}, and problems."""
        pins = self.design.cells[instance][1]
        found = {}
        problems = []
        for bit in self.outputs:
            net = pins.get(bit)
            if net is None:
                continue
            if isinstance(net, tuple):
                problems.append("%s %s is tied to a constant" % (instance, bit))
                continue
            stack = list(self.design.loads.get(net, []))
            while stack:
                name, pin = stack.pop()
                if name == "<port>":
                    problems.append("%s %s reaches port %s with no clamp gate" % (instance, bit, pin))
                    continue
                kind = self.kind(name)
                connected = self.design.cells[name][1]
                if kind == "buffer":
                    stack.extend(self.design.loads.get(connected[self.gate(name)[0]], []))
                    continue
                if kind != "and":
                    problems.append("%s %s reaches %s (%s), which is no clamp gate"
                                    % (instance, bit, name, self.design.cells[name][0]))
                    continue
                other = [p for p in reader.support(self.gate(name)[1]) if p != pin]
                enable = connected.get(other[0])
                if enable is None or isinstance(enable, tuple):
                    problems.append("%s %s: clamp gate %s has no control net" % (instance, bit, name))
                    continue
                control = self.control(enable)
                entry = found.setdefault((control.identity, control.parity), [control, 0])
                entry[1] += 1
        return found, problems

    def resolve(self, name):
        if name in self.buses and len(self.buses[name]) > 1:
            return None, "names a bus of %d bits, not one net" % len(self.buses[name])
        if name not in self.names:
            return None, "names no net of the netlist"
        return self.control(self.design.find(name)), None


class RtlDesign:
    """Partitions and clamp instances of the top RTL, as connected there (no assign is followed)."""

    KEYWORDS = {"module", "if", "else", "for", "begin", "end", "assign", "always", "always_ff", "always_comb",
                "case", "return", "function", "task", "logic", "wire", "input", "output", "generate"}

    def __init__(self, path, args):
        with open(path) as handle:
            text = strip_comments(handle.read())
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(args.top), text, flags=re.S)
        if not match:
            raise reader.NetlistError("%s has no module %s" % (path, args.top))
        body = match.group(1)
        self.label = "RTL %s" % path
        self.counted = "ports clamped"

        self.declared = {}
        for dims, name, unpacked in re.findall(r"\b(?:logic|wire|reg)\b\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*(\[)?", body):
            self.declared[name] = None if unpacked else re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", dims)

        # generate loops, each expanded over its genvar
        pieces = []
        loop = re.compile(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)")
        outside = body
        for found in loop.finditer(body):
            depth = 1
            position = found.end()
            for word in re.finditer(r"\b(begin|end)\b", body[found.end():]):
                depth += 1 if word.group(1) == "begin" else -1
                if depth == 0:
                    position = found.end() + word.start()
                    break
            if depth:
                raise reader.NetlistError("%s: generate loop %s has no end" % (path, found.group(4)))
            inner = body[found.end():position]
            if loop.search(inner):
                raise reader.NetlistError("%s: nested generate loops are not read" % path)
            for value in range(int(found.group(2)), int(found.group(3))):
                pieces.append((inner, found.group(1), value, "%s[%d]." % (found.group(4), value)))
            outside = outside.replace(body[found.start():position + 3], " ")
        pieces.append((outside, None, None, ""))

        self.cells = {}
        statement = re.compile(r"(?<![\w.$])(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*(\..*?)\)\s*;",
                               flags=re.S)
        for text_piece, genvar, value, prefix in pieces:
            for cell, name, connections in statement.findall(text_piece):
                if cell in self.KEYWORDS:
                    continue
                pins = {pin: self.normal(expression, genvar, value)
                        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
                self.cells[prefix + name] = (cell, pins)

        partition = partition_module(args.part_rtl, args.partition)
        self.outputs = [port for port in partition.port_order if partition.ports.get(port) == "output"]
        self.instances = sorted(name for name, (cell, pins) in self.cells.items() if cell == args.partition)
        self.clamps = {name: pins for name, (cell, pins) in self.cells.items() if cell == args.clamp_module}
        self.clamp_control = args.clamp_control

    @staticmethod
    def normal(expression, genvar=None, value=None):
        expression = re.sub(r"\s+", "", expression)

        def index(match):
            inside = match.group(1)
            if genvar is not None:
                inside = re.sub(r"\b%s\b" % genvar, str(value), inside)
            if re.fullmatch(r"[\d+*()-]+", inside):
                inside = str(eval(inside, {"__builtins__": {}}))
            return "[%s]" % inside

        return re.sub(r"\[([^\]]*)\]", index, expression)

    # The clamp module's control is high to clamp: one inversion to the gates.
    def clamp_controls(self, instance):
        pins = self.cells[instance][1]
        found = {}
        problems = []
        for port in self.outputs:
            net = pins.get(port)
            if not net:
                continue
            clamps = [name for name, clamp_pins in self.clamps.items()
                      if net in [value for pin, value in clamp_pins.items() if pin != self.clamp_control]]
            if not clamps:
                problems.append("%s %s (%s) reaches no clamp instance" % (instance, port, net))
            for name in clamps:
                control = self.clamps[name].get(self.clamp_control)
                if not control:
                    problems.append("%s has no %s connection" % (name, self.clamp_control))
                    continue
                entry = found.setdefault((("net", control), 1), [Control(("net", control), 1, control, []), 0])
                entry[1] += 1
        return found, problems

    def resolve(self, name):
        if "/" in name:
            return None, "is a hierarchical name, which only the netlist check reads"
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name.replace(" ", ""))
        if not match:
            return None, "is not read as a net of the top"
        base, index = match.group(1), match.group(2)
        if base not in self.declared:
            return None, "names no net of the top"
        dims = self.declared[base]
        if dims is None or len(dims) > 1:
            return None, "names an array, not one net"
        if index is None and dims:
            msb, lsb = (int(value) for value in dims[0])
            return None, "names a bus of %d bits, not one net" % (abs(msb - lsb) + 1)
        if index is not None:
            if not dims:
                return None, "selects a bit of a scalar"
            msb, lsb = (int(value) for value in dims[0])
            if not min(msb, lsb) <= int(index) <= max(msb, lsb):
                return None, "is outside %s[%d:%d]" % (base, msb, lsb)
        key = self.normal(name)
        return Control(("net", key), 0, key, []), None


def main():
    args = arguments()
    if not args.netlist and not args.rtl:
        print("UPF CHECK ERROR: give --netlist or --rtl")
        return 2
    try:
        found, problems = commands(args.upf)
        design = NetlistDesign(args.netlist, args) if args.netlist else RtlDesign(args.rtl, args)
    except (reader.NetlistError, OSError) as error:
        print("UPF CHECK ERROR: %s" % error)
        return 2
    instances = design.instances

    known = {"upf_version", "create_power_domain", "create_supply_port", "create_supply_net",
             "connect_supply_net", "set_domain_supply_net", "add_port_state", "create_pst",
             "add_pst_state", "set_isolation", "create_power_switch", "set_level_shifter", "set_retention"}
    passed = []
    domains = {}
    ports = set()
    nets = {}
    connections = {}
    supplies = {}
    states = {}
    pst = {}
    isolations = {}
    version = None
    for number, words in found:
        command = words[0]
        if command not in known:
            problems.append("line %d: command %s is not read" % (number, command))
            continue
        parsed = options(words)
        name = first(parsed, "")
        if command == "upf_version":
            version = name
        elif command == "create_power_domain":
            elements = parsed.get("-elements", [[]])
            domains[name] = {"include_scope": "-include_scope" in parsed,
                             "elements": elements[0] if elements and isinstance(elements[0], list) else elements}
        elif command == "create_supply_port":
            ports.add(name)
        elif command == "create_supply_net":
            nets.setdefault(name, []).append(first(parsed, "-domain"))
        elif command == "connect_supply_net":
            port_list = parsed.get("-ports", [])
            connections[name] = [p for group in port_list for p in (group if isinstance(group, list) else [group])]
        elif command == "set_domain_supply_net":
            supplies[name] = (first(parsed, "-primary_power_net"), first(parsed, "-primary_ground_net"))
        elif command == "add_port_state":
            states[name] = [" ".join(state) if isinstance(state, list) else state for state in parsed.get("-state", [])]
        elif command == "create_pst":
            supplies_list = parsed.get("-supplies", [[]])[0]
            pst[name] = {"supplies": supplies_list, "states": {}}
        elif command == "add_pst_state":
            table = first(parsed, "-pst")
            state = parsed.get("-state", [[]])[0]
            if table in pst:
                pst[table]["states"][name] = state
            else:
                problems.append("line %d: PST state %s names no table" % (number, name))
        elif command == "set_isolation":
            if "-update" in parsed:
                if name not in isolations:
                    problems.append("line %d: %s updates no strategy" % (number, name))
                    continue
                parsed.pop("-update")
                isolations[name][1].update(parsed)
            elif name in isolations:
                problems.append("line %d: strategy %s is declared twice" % (number, name))
            else:
                isolations[name] = (number, parsed)

    def require(condition, good, bad):
        if condition:
            passed.append(good)
        else:
            problems.append(bad)

    require(version is not None, "UPF version %s" % version, "no upf_version")

    # supplies
    for supply in ("VDD", "VDD_MSK", "VSS"):
        require(supply in ports, "supply port %s" % supply, "no supply port %s" % supply)
        require(supply in nets, "supply net %s" % supply, "no supply net %s" % supply)
        require(supply in connections.get(supply, []), "net %s joined to its port" % supply,
                "net %s is not connected to port %s" % (supply, supply))

    # domains
    always_on = [name for name, (power, ground) in supplies.items() if power == "VDD"]
    switched = [name for name, (power, ground) in supplies.items() if power == "VDD_MSK"]
    require(len(always_on) == 1 and domains.get(always_on[0], {}).get("include_scope"),
            "domain %s on VDD holds the top scope" % ",".join(always_on),
            "no single domain on VDD that includes the top scope (found %s)" % (always_on or "none"))
    require(len(switched) == 1, "domain %s on VDD_MSK" % ",".join(switched),
            "no single domain on VDD_MSK (found %s)" % (switched or "none"))
    for name, (power, ground) in supplies.items():
        require(ground == "VSS", "domain %s grounded on VSS" % name, "domain %s has ground %s" % (name, ground))
        require(name in domains, "domain %s declared" % name, "supply set for undeclared domain %s" % name)
    for name in domains:
        require(name in supplies, "domain %s has supplies" % name, "domain %s has no primary supplies" % name)

    # partitions in the switched domain
    require(len(instances) == 8, "8 %s instances in the top" % args.partition,
            "%d %s instances in the top, expected 8" % (len(instances), args.partition))
    members = set()
    if len(switched) == 1:
        members = set(domains.get(switched[0], {}).get("elements", []))
        for instance in instances:
            require(instance in members, "%s in %s" % (instance, switched[0]),
                    "%s is not in the switched domain %s" % (instance, switched[0]))
        extra = sorted(members - set(instances))
        require(not extra, "no other element in %s" % switched[0],
                "%s also holds %s, which are no partitions" % (switched[0], ", ".join(extra)))

    # supply states
    require(any(state.split()[0] == "OFF" for state in states.get("VDD_MSK", [])), "VDD_MSK can be off",
            "VDD_MSK has no OFF state")
    require(states.get("VDD") and all(state.split()[0] != "OFF" for state in states["VDD"]), "VDD always on",
            "VDD has an OFF state or none at all")
    masked_off = False
    for table in pst.values():
        order = table["supplies"]
        for state in table["states"].values():
            if len(state) != len(order):
                problems.append("PST state %s does not match its supplies %s" % (state, order))
                continue
            values = dict(zip(order, state))
            if values.get("VDD_MSK") == "OFF":
                masked_off = True
            if values.get("VDD") == "OFF" and values.get("VDD_MSK") != "OFF":
                problems.append("a PST state has VDD off with VDD_MSK on")
    require(masked_off, "a PST state with VDD_MSK off", "no PST state with VDD_MSK off")

    # isolation strategies and the partitions that each covers
    strategies = [(number, name, parsed) for name, (number, parsed) in sorted(isolations.items(), key=lambda x: x[1][0])
                  if len(switched) == 1 and first(parsed, "-domain") == switched[0]]
    require(strategies, "isolation strategies on the switched domain", "no isolation strategy on the switched domain")
    covers = {}
    covered = {instance: [] for instance in instances}
    for number, name, parsed in strategies:
        checks = [("-applies_to", "outputs"), ("-clamp_value", "0"), ("-isolation_power_net", "VDD"),
                  ("-isolation_ground_net", "VSS"), ("-location", "parent")]
        for option, value in checks:
            actual = first(parsed, option)
            require(actual == value, "%s %s %s" % (name, option, value),
                    "line %d: %s %s is %s, expected %s" % (number, name, option, actual, value))
        if "-elements" not in parsed:
            covers[name] = list(instances)
        else:
            covers[name] = []
            for element in flat_words(parsed["-elements"]):
                if element not in instances:
                    problems.append("line %d: %s element %s is no %s instance" % (number, name, element, args.partition))
                elif element not in members:
                    problems.append("line %d: %s element %s is not in the switched domain" % (number, name, element))
                else:
                    covers[name].append(element)
        for instance in covers[name]:
            covered[instance].append(name)
    for instance in instances:
        names = covered[instance]
        require(len(names) == 1, "%s isolated by %s" % (instance, ",".join(names)),
                "%s has no isolation strategy" % instance if not names else
                "%s is isolated by %d strategies (%s)" % (instance, len(names), ", ".join(names)))

    # the net that drives each partition's clamp gates
    controls = {}
    for instance in instances:
        found_controls, clamp_problems = design.clamp_controls(instance)
        problems.extend(clamp_problems[:3])
        if len(clamp_problems) > 3:
            problems.append("%s: %d more outputs like these" % (instance, len(clamp_problems) - 3))
        if len(found_controls) == 1:
            controls[instance] = list(found_controls.values())[0]
        elif not found_controls:
            problems.append("%s: no clamp gate found on its outputs" % instance)
        else:
            problems.append("%s: its clamp gates take %d different controls (%s)" % (instance, len(found_controls),
                            ", ".join(sorted(control.source for control, gates in found_controls.values()))))

    # each strategy's signal resolved to that net
    named = {}
    for number, name, parsed in strategies:
        signal = flat_words(parsed.get("-isolation_signal"))
        sense = first(parsed, "-isolation_sense") or "high"
        require(sense in ("high", "low"), "%s -isolation_sense %s" % (name, sense),
                "line %d: %s -isolation_sense is %s" % (number, name, sense))
        if len(signal) != 1:
            problems.append("line %d: %s has %d isolation signals, expected one" % (number, name, len(signal)))
            continue
        control, error = design.resolve(signal[0])
        if error:
            problems.append("line %d: %s isolation signal %s %s" % (number, name, signal[0], error))
            continue
        named.setdefault(control.identity, []).append(name)
        for instance in covers[name]:
            if instance not in controls:
                continue
            clamp, gates = controls[instance]
            if control.identity != clamp.identity:
                problems.append("line %d: %s isolation signal %s is not the net that drives the clamps of %s,"
                                " which is %s (%d %s)" % (number, name, signal[0], instance, clamp.source, gates,
                                                          design.counted))
            elif control.parity ^ clamp.parity != (sense == "high"):
                problems.append("line %d: %s isolation signal %s clamps %s when it is %s, not %s"
                                % (number, name, signal[0], instance, "low" if sense == "high" else "high", sense))
            else:
                passed.append("%s: %s drives the clamps of %s (%d %s)%s" % (name, signal[0], instance, gates,
                                                                            design.counted, clamp.path()))
    for identity, names in named.items():
        require(len(names) == 1, "%s alone names its net" % names[0],
                "strategies %s name the same net" % ", ".join(names))

    for line in passed:
        print("ok    %s" % line)
    for line in problems:
        print("FAIL  %s" % line)
    if problems:
        print("UPF CHECK FAIL: %d problems in %s on the %s" % (len(problems), args.upf, design.label))
        return 1
    print("UPF CHECK PASS: %d checks on %s on the %s" % (len(passed), args.upf, design.label))
    return 0


if __name__ == "__main__":
    sys.exit(main())
