#!/usr/bin/env python3
"""Copy a SPEF without one net's parasitics: the bad input of the flat timing demo.

usage: spef_drop_net.py IN.spef OUT.spef NET

The net is named as in the netlist (pix_data[40]); the SPEF may escape its
brackets and map it to an index. Exits non-zero if the net is not found.
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, net = sys.argv[1:]
    wanted = {net, net.replace("[", "\\[").replace("]", "\\]")}
    keys = set(wanted)
    dropped = False
    skipping = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields[:1] and fields[0].startswith("*") and len(fields) == 2 and fields[1] in wanted:
                keys.add(fields[0])
            if fields[:1] == ["*D_NET"] and fields[1] in keys and not dropped:
                skipping = True
                continue
            if skipping:
                if fields[:1] == ["*END"]:
                    skipping = False
                    dropped = True
                continue
            out.write(line)
    if not dropped:
        sys.exit(f"spef_drop_net: no *D_NET for {net} in {source}")
    print(f"spef_drop_net: {net} left out of {target}")


if __name__ == "__main__":
    main()
