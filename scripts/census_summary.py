#!/usr/bin/env python3
"""Tables of the hold and clock-tree census, in reStructuredText, from the sessions' files."""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PARTS = ["root_trunk", "clock_gates", "leaf_buffers", "port_taps", "sram_branch", "partition_delay"]
PART_NAMES = {
    "port": "clock port to the first cell",
    "root_trunk": "root and trunk",
    "clock_gates": "clock gates (ICG)",
    "leaf_buffers": "leaf buffers",
    "port_taps": "port taps",
    "sram_branch": "SRAM branch",
    "partition_delay": "partition pin delay",
    "dummy_loads": "dummy loads",
}
CLASSES = ["shift", "data", "data_partition", "sram", "port_input", "partition", "reset", "enable", "output", "other"]
CLASS_NAMES = {
    "shift": "shift path into SI",
    "data": "functional D",
    "data_partition": "functional D from a partition output",
    "sram": "SRAM pin",
    "port_input": "path from a data input port",
    "partition": "partition input pin",
    "reset": "reset",
    "enable": "enable (ICG ENA/SE, flop SE)",
    "output": "output port",
    "other": "other",
}
STEPS = {
    "4_cts": "clock tree (cts_finish.tcl)",
    "5_1_grt": "global route repair",
    "5_2_route_pre_eco": "detailed route",
    "6_final": "routed ECO (part_eco.tcl)",
}


def fail(message):
    sys.exit(f"census: {message}")


def read_tsv(path):
    if not path.is_file():
        fail(f"no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def done(log, corner):
    if not log.is_file() or f"CENSUS done {corner}" not in log.read_text():
        fail(f"{log} did not finish")


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def master_short(name):
    return name.split("_ASAP7")[0]


def hold_tables(level, folder):
    holds = read_tsv(folder / "holds.tsv")
    stages = {row["cell"]: row for row in read_tsv(folder / "stages.tsv")}
    missing = [row["cell"] for row in holds if row["cell"] not in stages]
    if missing:
        fail(f"{level}: {len(missing)} hold cells not in the stage table, e.g. {missing[0]}")
    masters = sorted(Counter(master_short(row["master"]) for row in holds).items(), key=lambda item: -item[1])
    names = [name for name, _ in masters]

    by_class = defaultdict(Counter)
    area = Counter()
    for row in holds:
        if row["class"] == "data" and re.match(r"u_part[0-9]+/", row["startpoint"]):
            row["class"] = "data_partition"
        if row["class"] not in CLASSES:
            fail(f"{level}: unknown class {row['class']} for {row['cell']}")
        by_class[row["class"]][master_short(row["master"])] += 1
        area[row["class"]] += float(row["area_um2"])
    rows = []
    for name in CLASSES:
        if by_class[name]:
            rows.append([CLASS_NAMES[name], sum(by_class[name].values())] + [by_class[name][m] for m in names] + [f"{area[name]:.1f}"])
    total_area = sum(area.values())
    rows.append(["total", len(holds)] + [count for _, count in masters] + [f"{total_area:.1f}"])
    text = f"Hold cells of {level} by the endpoint that their chain serves:\n\n"
    text += table(["endpoint", "cells"] + names + ["area (um2)"], rows)

    by_step = defaultdict(Counter)
    for row in holds:
        stage = stages[row["cell"]]
        key = (stage["stage"], stage["eco_pass"])
        by_step[key][master_short(row["master"])] += 1
    rows = []
    for (stage, eco_pass), counts in sorted(by_step.items()):
        if eco_pass == "unseparated":
            step = STEPS.get(stage, stage) + ", passes not separated"
        else:
            step = STEPS.get(stage, stage) + ("" if eco_pass == "-" else f", {eco_pass} pass")
        rows.append([step, sum(counts.values())] + [counts[m] for m in names])
    gone = sum(1 for row in stages.values() if row["stage"].startswith("gone"))
    text += f"\nHold cells of {level} by the step that inserted them ({gone} removed on the way):\n\n"
    text += table(["step", "cells"] + names, rows)

    crossed = Counter((stages[row["cell"]]["stage"], row["class"]) for row in holds)
    rows = []
    for stage in sorted({stage for stage, _ in crossed}):
        rows.append([STEPS.get(stage, stage)] + [crossed[(stage, name)] for name in CLASSES if by_class[name]])
    text += f"\nHold cells of {level}, step against endpoint:\n\n"
    text += table(["step"] + [CLASS_NAMES[name] for name in CLASSES if by_class[name]], rows)
    heads = sum(1 for row in holds if row["head"] == "1")
    return text, {"cells": len(holds), "area": total_area, "chains": heads}


def tree_tables(level, folder, insertion):
    text = ""
    corners = {}
    for corner in ("slow", "fast"):
        done(folder / f"{corner}.log", corner)
        tree = read_tsv(folder / f"tree_{corner}.tsv")
        sinks = read_tsv(folder / f"sinks_{corner}.tsv")
        means = {}
        for line in (folder / f"mean_{corner}.tsv").read_text().split("\n"):
            if line.strip():
                clock, value = line.split("\t")
                means[clock] = float(value)
        corners[corner] = (tree, sinks, means)

    for clock in corners["slow"][2]:
        rows = []
        checks = []
        shares = {}
        for corner, (tree, sinks, means) in corners.items():
            registers = [row for row in sinks if row["clock"] == clock and row["kind"] == "register"]
            if not registers:
                fail(f"{level}: no {clock} register in sinks_{corner}.tsv")
            count = len(registers)
            mean = sum(float(row["arrival_ps"]) for row in registers) / count
            if abs(mean - means[clock]) > 0.05:
                fail(f"{level}: {clock} mean {mean:.2f} ps from the walk, {means[clock]:.2f} ps from the timer at {corner}")
            split = {"port": sum(float(row["port_ps"]) for row in registers) / count}
            for part in PARTS:
                split[part] = sum(float(row[f"{part}_ps"]) for row in registers) / count
            if abs(sum(split.values()) - mean) > 0.05:
                fail(f"{level}: {clock} parts add to {sum(split.values()):.2f} ps, the mean is {mean:.2f} ps")
            shares[corner] = (split, mean, registers)
        tree, sinks, _ = corners["slow"]
        registers = shares["slow"][2]
        cells = Counter(row["part"] for row in tree if row["clock"] == clock)
        for part in ["port"] + PARTS + ["dummy_loads"]:
            if part in ("port",):
                count = "-"
                stages = "-"
            else:
                count = cells[part]
                if not count:
                    continue
                if part == "dummy_loads":
                    stages = "-"
                else:
                    on_path = [int(row[f"{part}_n"]) for row in registers]
                    stages = f"{sum(on_path) / len(on_path):.2f} / {max(on_path)}"
            slow = shares["slow"][0].get(part)
            fast = shares["fast"][0].get(part)
            rows.append([PART_NAMES[part], count, stages,
                         "-" if slow is None else f"{slow:.1f}", "-" if fast is None else f"{fast:.1f}"])
        depth = [int(row["depth"]) for row in registers]
        rows.append(["mean register insertion", sum(cells[part] for part in PARTS + ["dummy_loads"]),
                     f"{sum(depth) / len(depth):.2f} / {min(depth)}-{max(depth)}",
                     f"{shares['slow'][1]:.1f}", f"{shares['fast'][1]:.1f}"])
        text += (f"\nClock ``{clock}`` of {level} by its parts ({len(registers)} registers; "
                 "stages on a register's path, mean / max):\n\n")
        text += table(["part", "cells", "stages", "SS (ps)", "FF (ps)"], rows)

        macros = {}
        for corner, (tree, sinks, means) in corners.items():
            for row in sinks:
                if row["clock"] == clock and row["kind"] == "macro":
                    macros.setdefault(row["pin"], {})[corner] = float(row["arrival_ps"])
        if macros and level == "pme_part":
            values = {corner: [times[corner] for times in macros.values()] for corner in ("slow", "fast")}
            text += (f"\nThe {len(macros)} SRAM clock pins arrive at {sum(values['slow']) / len(values['slow']):.1f} ps at SS "
                     f"({min(values['slow']):.1f} to {max(values['slow']):.1f} ps) and "
                     f"{sum(values['fast']) / len(values['fast']):.1f} ps at FF.\n")
        if macros and level == "pme_top":
            rows = []
            split = {row["pin"]: row for row in corners["slow"][1] if row["kind"] == "macro"}
            for pin, times in sorted(macros.items()):
                row = split[pin]
                rows.append([pin, f"{times['slow']:.1f}", f"{times['slow'] + insertion['slow']:.1f}",
                             f"{times['fast']:.1f}", f"{times['fast'] + insertion['fast']:.1f}",
                             f"{row['root_trunk_n']} / {float(row['root_trunk_ps']):.1f}",
                             f"{row['partition_delay_n']} / {float(row['partition_delay_ps']):.1f}"])
            text += (f"\nReach of ``{clock}`` to each partition's clock pin, and with the partition's own insertion "
                     f"({insertion['slow']:.1f} ps at SS, {insertion['fast']:.1f} ps at FF, from its views):\n\n")
            text += table(["pin", "SS pin (ps)", "SS register (ps)", "FF pin (ps)", "FF register (ps)",
                           "trunk stages / SS ps", "pin delay stages / SS ps"], rows)
    return text


def power_table(level, folder, run):
    done(folder / "power.log", "power")
    rows = read_tsv(folder / "power.tsv")
    report = run / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    figures = json.loads(report.read_text())["figures"]
    for name in ("power_mw", "clock_power_mw"):
        if name not in figures:
            fail(f"{report} has no {name}")
    total = sum(float(row["total_mw"]) for row in rows)
    group = {row["group"]: row for row in rows}
    lines = []
    clock_total = 0.0
    clock_cells = 0
    for part in PARTS + ["dummy_loads"]:
        row = group.get(f"clock_{part}")
        if row:
            lines.append([f"clock tree, {PART_NAMES[part]}", row["cells"], f"{float(row['total_mw']):.3f}"])
            clock_total += float(row["total_mw"])
            clock_cells += int(row["cells"])
    lines.append(["clock tree", clock_cells, f"{clock_total:.3f}"])
    if "hold" not in group:
        fail(f"{level}: no hold group in power.tsv")
    lines.append(["hold cells", group["hold"]["cells"], f"{float(group['hold']['total_mw']):.3f}"])
    if "energy" in group:
        lines.append(["energy units, other cells", group["energy"]["cells"], f"{float(group['energy']['total_mw']):.3f}"])
    lines.append(["other cells", group["rest"]["cells"], f"{float(group['rest']['total_mw']):.3f}"])
    if "macro" in group:
        lines.append(["SRAMs or partitions, their views", group["macro"]["cells"],
                      f"{float(group['macro']['total_mw']):.3f}"])
    lines.append(["cells, this session", sum(int(row["cells"]) for row in rows), f"{total:.3f}"])
    macros = figures["power_mw"] - total
    lines.append(["SRAMs or partitions, added by signoff", "-", f"{macros:.3f}"])
    lines.append(["signoff's power figure", "-", f"{figures['power_mw']:.3f}"])
    text = (f"\nPower of {level} at TT on signoff's workload ({run}); signoff's clock group reads "
            f"{figures['clock_power_mw']:.3f} mW:\n\n")
    return text + table(["group", "cells", "mW"], lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True, type=Path)
    parser.add_argument("--part-run", required=True, type=Path)
    parser.add_argument("--top-run", required=True, type=Path)
    parser.add_argument("--part-views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    insertion = {}
    for corner in ("slow", "fast"):
        path = args.part_views / f"pme_part_{corner}.insertion"
        if not path.is_file():
            fail(f"no {path}")
        insertion[corner] = float(path.read_text().strip())

    text = ""
    totals = {}
    for level, folder, run in (("pme_part", args.census / "part", args.part_run),
                               ("pme_top", args.census / "top", args.top_run)):
        holds, totals[level] = hold_tables(level, folder)
        text += f"\n{level}\n{'-' * len(level)}\n\n" + holds
        text += tree_tables(level, folder, insertion)
        text += power_table(level, folder, run)
    summary = "".join(f"{level}: {facts['cells']} hold cells, {facts['area']:.1f} um2, {facts['chains']} chains\n"
                      for level, facts in totals.items())
    args.out.write_text(summary + text)
    print(summary + text)


main()
