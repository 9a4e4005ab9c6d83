#!/usr/bin/env python3
"""Summary of the flat timing sessions, with the verdict on the targets"""

import argparse
import math
import shlex
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
HEADING = "%-6s %-6s %-6s %10s %12s %10s %10s %-10s %s"


def figure(text, kind):
    value = kind(text)
    if kind is float and not math.isfinite(value):
        raise ValueError("not finite")
    return value


def read_line(fields, modes):
    """Checked fields of one result line, or the reason why it cannot be used"""
    if len(fields) != 9:
        return None, "%d fields, not 9" % len(fields)
    mode, corner, check, wns, tns, violations, endpoints, parasitics, verdict = fields
    if mode not in modes or corner not in CORNERS or check not in CHECKS:
        return None, "no such mode, corner and check in this run"
    try:
        wns_value = figure(wns, float)
        figure(tns, float)
        violation_count = figure(violations, int)
        endpoint_count = figure(endpoints, int)
    except ValueError:
        return None, "a figure is not a number"
    if violation_count < 0 or endpoint_count <= 0:
        return None, "violation or endpoint count out of range"
    # A slack that rounds to -0.0 ps is still negative.
    negative = math.copysign(1.0, wns_value) < 0
    if parasitics == "none":
        expected = "unjudged"
    elif parasitics == "spef":
        expected = "FAIL" if negative else "met"
    else:
        return None, "parasitics %r is neither spef nor none" % parasitics
    # The figure decides, and a verdict that disagrees with it is an error too.
    if verdict != expected:
        return fields[:8] + [expected], "verdict %s does not follow from WNS %s ps with %s" % (
            verdict, wns, parasitics)
    return fields, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="lines written by flat_timing.tcl")
    parser.add_argument("summary", help="summary file to write")
    parser.add_argument("--modes", default="func iso shift")
    parser.add_argument("--allow-negative", action="store_true",
                        help="exit 0 on negative slack, which is still reported as FAIL")
    args = parser.parse_args()

    modes = args.modes.split()
    if not modes:
        parser.error("no mode to summarize")
    expected = [(mode, corner, check) for mode in modes for corner in CORNERS for check in CHECKS]
    found = {}
    errors = []
    try:
        with open(args.results) as handle:
            for line_number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                try:
                    fields = shlex.split(line)
                except ValueError as error:
                    fields, reason = None, str(error)
                else:
                    fields, reason = read_line(fields, modes)
                if reason:
                    errors.append("cannot read line %d (%s): %r" % (line_number, reason, line.strip()))
                if fields is None:
                    continue
                key = tuple(fields[:3])
                if key in found:
                    errors.append("line %d repeats %s" % (line_number, " ".join(key)))
                    continue
                found[key] = fields
    except OSError as error:
        errors.append(str(error))

    lines = ["FLAT TIMING ERROR: %s" % error for error in errors]
    lines.append(HEADING % (
        "mode", "corner", "check", "WNS (ps)", "TNS (ps)", "failing", "endpoints", "parasitics", "result"))
    missing = []
    failing = []
    unjudged = []
    for key in expected:
        if key not in found:
            missing.append(" ".join(key))
            lines.append("%-6s %-6s %-6s %s" % (key + ("no result",)))
            continue
        lines.append(HEADING % tuple(found[key]))
        verdict = found[key][8]
        if verdict == "FAIL":
            failing.append(" ".join(key))
        elif verdict == "unjudged":
            unjudged.append(" ".join(key))

    causes = []
    if failing:
        causes.append("negative slack in %s" % ", ".join(failing))
    if missing:
        causes.append("no result for %s" % ", ".join(missing))
    if errors:
        causes.append("%d unreadable result %s" % (len(errors), "line" if len(errors) == 1 else "lines"))
    if len(unjudged) == len(expected):
        causes.append("every session ran without parasitics")
    elif unjudged:
        causes.append("%s ran without parasitics" % ", ".join(unjudged))
    if failing:
        outcome = "no"
    elif missing or errors:
        outcome = "unknown"
    elif unjudged:
        outcome = "not judged"
    else:
        outcome = "yes"
        causes.append("setup and hold at the slow and the fast corner in every mode")
    lines.append("Targets met: %s, %s." % (outcome, " and ".join(causes)))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.summary, "w") as handle:
        handle.write(text)
    if missing or errors or unjudged:
        return 2
    if failing and not args.allow_negative:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
