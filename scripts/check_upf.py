#!/usr/bin/env python3
"""Power intent of pme_top: domains, supplies, isolation and the partitions in the switched domain"""

import argparse
import re
import shlex
import sys

import netlist_reader as reader


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("upf")
    parser.add_argument("--netlist", help="top netlist whose pme_part instances must be switched")
    parser.add_argument("--rtl", help="top RTL whose pme_part instances must be switched")
    parser.add_argument("--top", default="pme_top")
    parser.add_argument("--partition", default="pme_part")
    parser.add_argument("--isolation-signal", default="iso_clamp")
    return parser.parse_args()


def commands(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\\\n", " ", text)
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            words = shlex.split(line.replace("{", " { ").replace("}", " } "))
        except ValueError as error:
            raise reader.NetlistError("line %d: %s" % (number, error))
        found.append((number, words))
    return found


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


def partition_instances(args):
    if args.netlist:
        modules = reader.read_modules(args.netlist)
        if args.top not in modules:
            raise reader.NetlistError("%s has no module %s" % (args.netlist, args.top))
        return sorted(name for cell, name, pins in modules[args.top].instances if cell == args.partition)
    with open(args.rtl) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    return sorted(re.findall(r"^\s*%s\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(" % re.escape(args.partition), text, flags=re.M | re.S))


def main():
    args = arguments()
    if not args.netlist and not args.rtl:
        print("UPF CHECK ERROR: give --netlist or --rtl")
        return 2
    try:
        found = commands(args.upf)
        instances = partition_instances(args)
    except (reader.NetlistError, OSError) as error:
        print("UPF CHECK ERROR: %s" % error)
        return 2

    known = {"upf_version", "create_power_domain", "create_supply_port", "create_supply_net",
             "connect_supply_net", "set_domain_supply_net", "add_port_state", "create_pst",
             "add_pst_state", "set_isolation", "set_scope", "create_power_switch", "set_isolation_control",
             "set_level_shifter", "set_retention", "load_upf"}
    problems = []
    passed = []
    domains = {}
    ports = set()
    nets = {}
    connections = {}
    supplies = {}
    states = {}
    pst = {}
    isolations = []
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
            isolations.append((number, name, parsed))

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
    if len(switched) == 1:
        elements = set(domains.get(switched[0], {}).get("elements", []))
        for instance in instances:
            require(instance in elements, "%s in %s" % (instance, switched[0]),
                    "%s is not in the switched domain %s" % (instance, switched[0]))
        extra = sorted(elements - set(instances))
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

    # isolation
    on_switched = [item for item in isolations if len(switched) == 1 and first(item[2], "-domain") == switched[0]]
    require(len(on_switched) == 1, "one isolation strategy on the switched domain",
            "%d isolation strategies on the switched domain" % len(on_switched))
    for number, name, parsed in on_switched:
        checks = [("-applies_to", "outputs"), ("-clamp_value", "0"), ("-isolation_signal", args.isolation_signal),
                  ("-isolation_sense", "high"), ("-isolation_power_net", "VDD"), ("-isolation_ground_net", "VSS"),
                  ("-location", "parent")]
        for option, value in checks:
            actual = first(parsed, option)
            require(actual == value, "%s %s %s" % (name, option, value),
                    "line %d: %s %s is %s, expected %s" % (number, name, option, actual, value))

    for line in passed:
        print("ok    %s" % line)
    for line in problems:
        print("FAIL  %s" % line)
    if problems:
        print("UPF CHECK FAIL: %d problems in %s" % (len(problems), args.upf))
        return 1
    print("UPF CHECK PASS: %d checks on %s" % (len(passed), args.upf))
    return 0


if __name__ == "__main__":
    sys.exit(main())
