#!/usr/bin/env python3
"""Summary of the flat timing sessions, with the verdict on the targets"""

import argparse
import shlex
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="lines written by flat_timing.tcl")
    parser.add_argument("summary", help="summary file to write")
    parser.add_argument("--modes", default="func iso shift")
    parser.add_argument("--allow-negative", action="store_true",
                        help="exit 0 on negative slack, which is still reported as FAIL")
    args = parser.parse_args()

    expected = [(mode, corner) for mode in args.modes.split() for corner in ("slow", "fast")]
    found = {}
    try:
        with open(args.results) as handle:
            for line in handle:
                fields = shlex.split(line)
                if len(fields) != 9:
                    print("FLAT TIMING ERROR: cannot read %r" % line.strip())
                    return 2
                found[(fields[0], fields[1])] = fields
    except OSError as error:
        print("FLAT TIMING ERROR: %s" % error)
        return 2

    lines = ["%-6s %-5s %-6s %10s %12s %10s %10s %-10s %s" % (
        "mode", "corner", "check", "WNS (ps)", "TNS (ps)", "failing", "endpoints", "parasitics", "result")]
    missing = []
    failing = []
    unjudged = []
    for key in expected:
        if key not in found:
            missing.append("%s %s" % key)
            lines.append("%-6s %-5s %s" % (key[0], key[1], "no result"))
            continue
        mode, corner, check, wns, tns, violations, endpoints, parasitics, verdict = found[key]
        lines.append("%-6s %-5s %-6s %10s %12s %10s %10s %-10s %s" % (
            mode, corner, check, wns, tns, violations, endpoints, parasitics, verdict))
        if verdict == "FAIL":
            failing.append("%s %s %s" % (mode, corner, check))
        elif verdict != "met":
            unjudged.append("%s %s" % (mode, corner))

    if missing:
        lines.append("Targets met: unknown, no result for %s." % ", ".join(missing))
    elif unjudged:
        lines.append("Targets met: not judged, %s ran without parasitics." % ", ".join(unjudged))
    elif failing:
        lines.append("Targets met: no, negative slack in %s." % ", ".join(failing))
    else:
        lines.append("Targets met: yes, setup at the slow corner and hold at the fast corner in every mode.")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.summary, "w") as handle:
        handle.write(text)
    if missing or unjudged:
        return 2
    if failing and not args.allow_negative:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
