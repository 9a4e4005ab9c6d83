#!/usr/bin/env python3
"""Merge a hardened block's obstructions on its lower layers into one rectangle each.

write_abstract_lef keeps every routed shape, some 240,000 rectangles on M1 to M4
for pme_part, which made the top's detailed route take 48 minutes an iteration.
The top never routes through a partition below M5, so those layers become one
rectangle over the whole block. M5 and M6 keep their shapes, because the signal
pins sit on M5 at the block's edges and must stay reachable. Implant and well
layers are dropped, since the router does not read them.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--merge", default="M1,M2,M3,M4")
    parser.add_argument("--keep", default="M5,M6")
    args = parser.parse_args()
    merge = args.merge.split(",")
    keep = set(args.keep.split(","))

    text = open(args.lef).read().splitlines()
    size = None
    for line in text:
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (match.group(1), match.group(2))
            break
    if size is None:
        sys.exit(f"{args.lef}: no SIZE line")

    out = []
    in_obs = False
    layer = None
    dropped = 0
    kept = 0
    for line in text:
        stripped = line.strip()
        if not in_obs:
            out.append(line)
            if stripped == "OBS":
                in_obs = True
                for name in merge:
                    out.append(f"      LAYER {name} ;")
                    out.append(f"        RECT 0 0 {size[0]} {size[1]} ;")
            continue
        if stripped == "END":
            in_obs = False
            out.append(line)
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            layer = match.group(1)
            if layer in keep:
                out.append(line)
            continue
        if stripped.startswith(("RECT", "POLYGON")):
            if layer in keep:
                out.append(line)
                kept += 1
            else:
                dropped += 1
            continue
        sys.exit(f"{args.lef}: unread line in OBS: {stripped}")

    if in_obs:
        sys.exit(f"{args.lef}: OBS without END")
    if dropped == 0:
        sys.exit(f"{args.lef}: no obstruction to merge")
    open(args.lef, "w").write("\n".join(out) + "\n")
    print(f"{args.lef}: {dropped} shapes merged into {len(merge)} rectangles, {kept} kept on {sorted(keep)}")


if __name__ == "__main__":
    main()
