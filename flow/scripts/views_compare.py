#!/usr/bin/env python3
"""Pair the port slacks of a partition's Liberty model with its netlist's, pin by pin."""

import argparse
import sys

CLASSES = ("input_setup", "input_hold", "output_setup", "output_hold")


def read_ports(path):
    ports = {}
    done = False
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "PORT":
                ports[(fields[1], fields[2])] = fields[3]
            elif fields[:2] == ["CHECK", "done"]:
                done = True
    if not done:
        sys.exit(f"views_compare: {path} did not finish")
    if not ports:
        sys.exit(f"views_compare: no port slack in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner")
    parser.add_argument("netlist_log")
    parser.add_argument("model_log")
    parser.add_argument("--table", required=True, help="per-pin table written here")
    parser.add_argument("--optimistic", type=float, default=5.0,
                        help="largest model slack above the netlist's (ps)")
    parser.add_argument("--pessimistic", type=float, default=10.0,
                        help="largest model slack below the netlist's (ps); 0 for no bound")
    args = parser.parse_args()

    netlist = read_ports(args.netlist_log)
    model = read_ports(args.model_log)
    misses = []
    rows = []
    for key in sorted(set(netlist) | set(model)):
        port, kind = key
        ours, theirs = netlist.get(key), model.get(key)
        if ours is None or theirs is None:
            misses.append(f"{port} {kind}: only in the {'model' if ours is None else 'netlist'}")
            continue
        if {ours, theirs} & {"untimed", "constant"}:
            if ours != theirs:
                misses.append(f"{port} {kind}: netlist {ours}, model {theirs}")
            continue
        difference = float(theirs) - float(ours)
        rows.append((kind, port, float(ours), float(theirs), difference))
        if difference > args.optimistic:
            misses.append(f"{port} {kind}: model {difference:+.2f} ps, optimistic")
        elif args.pessimistic and difference < -args.pessimistic:
            misses.append(f"{port} {kind}: model {difference:+.2f} ps, pessimistic")

    with open(args.table, "w") as channel:
        channel.write("corner\tclass\tport\tnetlist_ps\tmodel_ps\tmodel_minus_netlist_ps\n")
        for kind, port, ours, theirs, difference in rows:
            channel.write(f"{args.corner}\t{kind}\t{port}\t{ours:.2f}\t{theirs:.2f}\t{difference:+.2f}\n")

    print(f"{'corner':10} {'class':13} {'ports':>5} {'most optimistic':>28} {'most pessimistic':>28} {'worst netlist':>24}")
    for kind in CLASSES:
        chosen = [row for row in rows if row[0] == kind]
        if not chosen:
            print(f"{args.corner:10} {kind:13} {0:5}")
            continue
        high = max(chosen, key=lambda row: row[4])
        low = min(chosen, key=lambda row: row[4])
        worst = min(chosen, key=lambda row: row[2])
        print(f"{args.corner:10} {kind:13} {len(chosen):5} {high[4]:+8.2f} {high[1]:>19} "
              f"{low[4]:+8.2f} {low[1]:>19} {worst[2]:7.2f} {worst[1]:>16}")

    for miss in misses:
        print(f"MISS {args.corner} {miss}")
    verdict = "FAIL" if misses else "PASS"
    bound = f"-{args.pessimistic:g}" if args.pessimistic else "no lower bound"
    print(f"VIEWS {args.corner} {verdict}: {len(rows)} port checks paired, {len(misses)} outside "
          f"+{args.optimistic:g}/{bound} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
