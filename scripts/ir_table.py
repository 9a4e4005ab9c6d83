#!/usr/bin/env python3
"""Static drop of both levels along each supply path, against the specification's limit."""

import argparse
import json
import re
import sys

# signoff's item text: "1.0081 % (at most 2), 7.06 mV at u_part4 (69, 100.633)"
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")


def drops(path, missing):
    """Worst drop of each net of one level, from the ir items of a signoff report."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        missing.append(f"{path}: {error}")
        return "?", None
    name = report.get("name", "?")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "not in the report"
        missing.append(f"{path}: the ir check is {status}")
        return name, None
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            missing.append(f"{path}: {item['name']} reads '{item['text']}'")
            continue
        found[item["name"][5:]] = {
            "pct": float(match[1]), "share": float(match[2]), "mv": float(match[3]),
            "at": f"{match[4]} ({match[5]}, {match[6]})",
        }
    return name, found


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="report.json of the partition's signoff run")
    parser.add_argument("--top", required=True, help="report.json of the top's signoff run")
    parser.add_argument("--part-net", default="VDD", help="the partition's own name for VDD_MSK")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0, help="at the scaled power")
    parser.add_argument("--scale", type=float, default=1.25, help="scaled power over peak power")
    parser.add_argument("--part-share", type=float, default=0.4, help="percent at peak")
    parser.add_argument("--top-share", type=float, default=2.0, help="percent at peak")
    args = parser.parse_args()

    missing = []
    part_name, part = drops(args.part, missing)
    top_name, top = drops(args.top, missing)

    # each rail: its name in the top and in the partition (None where it does not enter)
    paths = [("VDD_MSK", "VDD_MSK", args.part_net), ("VDD", "VDD", None), ("VSS", "VSS", "VSS")]
    for rail, top_net, part_net in paths:
        if top is not None and top_net not in top:
            missing.append(f"{args.top}: no drop/{top_net}")
        if part is not None and part_net and part_net not in part:
            missing.append(f"{args.part}: no drop/{part_net}")
    if missing:
        for line in missing:
            print(f"IR TABLE FAIL: missing figure, {line}")
        return 2

    limit_mv = args.limit_pct / 100 * args.supply * 1e3
    level_rows = []
    for level, name, found, share, nets in (("partition", part_name, part, args.part_share, [args.part_net, "VSS"]),
                                             ("top", top_name, top, args.top_share, ["VDD_MSK", "VDD", "VSS"])):
        for net in nets:
            drop = found[net]
            level_rows.append([level, name, net, f"{drop['mv']:.2f}", f"{drop['pct']:.2f}", f"{share:.1f}",
                               "yes" if drop["pct"] <= share else "no", drop["at"]])

    path_rows = []
    failed = []
    for rail, top_net, part_net in paths:
        peak = top[top_net]["mv"] + (part[part_net]["mv"] if part_net else 0.0)
        scaled = peak * args.scale
        parts = f"top {top_net}" + (f" + partition {part_net}" if part_net else "")
        verdict = "pass" if scaled <= limit_mv else "FAIL"
        if verdict == "FAIL":
            failed.append(rail)
        path_rows.append([rail, parts, f"{peak:.2f}", f"{peak / args.supply / 10:.2f}",
                          f"{scaled:.2f}", f"{scaled / args.supply / 10:.2f}",
                          f"{limit_mv:.1f} ({args.limit_pct:g}%)", verdict])

    print(table(["level", "run", "net", "mV", "%", "share %", "within", "worst point"], level_rows))
    print()
    print(table(["rail", "path", "peak mV", "peak %", f"{args.scale:g} x peak mV", f"{args.scale:g} x peak %",
                 "limit", "result"], path_rows))
    print()
    print(f"Worst drops of each level are added, which bounds the drop along any one path. "
          f"Drop scales linearly with current, so {args.scale:g} x peak is the peak figure times {args.scale:g}.")
    if failed:
        print(f"IR TABLE FAIL: over {args.limit_pct:g}% at {args.scale:g} x peak on {', '.join(failed)}")
        return 1
    print(f"IR TABLE PASS: every rail within {args.limit_pct:g}% at {args.scale:g} x peak")
    return 0


if __name__ == "__main__":
    sys.exit(main())
