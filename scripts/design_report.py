# Utilization, channels, SLVT share and QP latency of the routed levels
# (openroad -python, with PART_ODB, TOP_ODB, ISO_LOG and REPORT set)

import os
import re
import sys

import odb

UTILIZATION_TARGET = 0.52
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT = 0.32
QP_LATENCY_LIMIT = 7
PIPES = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

lines = []
unread = []
missed = []


def report(text):
    lines.append(text)
    print(text)


def load(variable):
    path = os.environ.get(variable, "")
    if not os.path.isfile(path):
        unread.append("%s: no database at %r" % (variable, path))
        return None
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    chip = db.getChip() if db else None
    if chip is None or chip.getBlock() is None:
        unread.append("%s: %s holds no block" % (variable, path))
        return None
    return chip.getBlock()


def inst_rect(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area_um2(block, rect):
    scale = block.getDbUnitsPerMicron()
    return rect.dx() * rect.dy() / float(scale * scale)


def cell_counts(block):
    """Logic cells (no taps, fill or decap), their SLVT count, their area and the macro area."""
    cells = 0
    slvt = 0
    cell_area = 0.0
    macro_area = 0.0
    blocks = []
    scale = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / float(scale * scale)
        if master.isBlock():
            if master.getName() == "pme_part":
                blocks.append(inst)
            else:
                macro_area += area
            continue
        if PHYSICAL.match(master.getName()):
            continue
        cells += 1
        cell_area += area
        slvt += master.getName().endswith("_SL")
    return cells, slvt, cell_area, macro_area, blocks


def judge(name, value, limit, at_most=True, unit=""):
    good = value <= limit if at_most else value >= limit
    if not good:
        missed.append(name)
    return "met" if good else "FAIL"


# partition
part = load("PART_ODB")
if part is not None:
    cells, slvt, cell_area, macro_area, _ = cell_counts(part)
    core = area_um2(part, part.getCoreArea())
    if cells == 0 or core == 0:
        unread.append("partition: no cells or no core area")
    else:
        utilization = (cell_area + macro_area) / core
        report("partition utilization   %.1f%% (%.0f um2 of cells, %.0f um2 of SRAM, core %.0f um2), target %.0f%%"
               % (100 * utilization, cell_area, macro_area, core, 100 * UTILIZATION_TARGET))
        report("partition cells         %d logic cells without taps and fill" % cells)
        report("partition SLVT share    %.1f%% (%d cells), limit %.0f%%: %s"
               % (100.0 * slvt / cells, slvt, 100 * SLVT_LIMIT, judge("partition SLVT", slvt / cells, SLVT_LIMIT)))
        part_cells, part_slvt = cells, slvt

# top
top = load("TOP_ODB")
if top is not None:
    cells, slvt, cell_area, macro_area, partitions = cell_counts(top)
    core = area_um2(top, top.getCoreArea())
    if len(partitions) != PIPES:
        unread.append("top: %d pme_part instances, expected %d" % (len(partitions), PIPES))
    if cells == 0 or core == 0:
        unread.append("top: no cells or no core area")
    else:
        block_area = sum(area_um2(top, inst_rect(inst)) for inst in partitions)
        free = core - block_area
        report("top core utilization    %.1f%% of the core outside the partitions (%.0f um2 of cells in %.0f um2)"
               % (100 * cell_area / free, cell_area, free))
        report("top core, all           %.1f%% with the partitions (%.0f um2 of %.0f um2)"
               % (100 * (cell_area + block_area + macro_area) / core, cell_area + block_area + macro_area, core))
        report("top SLVT share          %.1f%% (%d of %d top cells), limit %.0f%%: %s"
               % (100.0 * slvt / cells, slvt, cells, 100 * SLVT_LIMIT, judge("top SLVT", slvt / cells, SLVT_LIMIT)))
        if part is not None and "part_cells" in globals():
            total = cells + PIPES * part_cells
            total_slvt = slvt + PIPES * part_slvt
            report("design SLVT share       %.1f%% (%d of %d cells, eight partitions and the top), limit %.0f%%: %s"
                   % (100.0 * total_slvt / total, total_slvt, total, 100 * SLVT_LIMIT,
                      judge("design SLVT", total_slvt / total, SLVT_LIMIT)))

    # Channels: the gap between each pair of partitions that face each other
    # across a free strip, in x where their y spans overlap and in y where
    # their x spans overlap.
    scale = top.getDbUnitsPerMicron()
    boxes = {inst.getName(): inst_rect(inst) for inst in partitions}
    channels = []
    for first in sorted(boxes):
        for second in sorted(boxes):
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            overlap_y = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
            overlap_x = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
            if overlap_y > 0:
                gap = max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax())
            elif overlap_x > 0:
                gap = max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax())
            else:
                continue
            between = [name for name, box in boxes.items() if name not in (first, second) and
                       (overlap_y > 0 and box.yMin() < min(a.yMax(), b.yMax()) and box.yMax() > max(a.yMin(), b.yMin())
                        and box.xMin() >= min(a.xMax(), b.xMax()) and box.xMax() <= max(a.xMin(), b.xMin())
                        or overlap_x > 0 and box.xMin() < min(a.xMax(), b.xMax()) and box.xMax() > max(a.xMin(), b.xMin())
                        and box.yMin() >= min(a.yMax(), b.yMax()) and box.yMax() <= max(a.yMin(), b.yMin()))]
            if gap >= 0 and not between:
                channels.append((gap / float(scale), first, second, "x" if overlap_y > 0 else "y"))
    if not channels and len(partitions) == PIPES:
        unread.append("top: no channel between partitions found")
    for width, first, second, axis in sorted(channels):
        report("channel %-8s %-8s %6.1f um across %s, limit %.0f um: %s"
               % (first, second, width, axis, CHANNEL_LIMIT_UM,
                  judge("channel %s %s" % (first, second), width, CHANNEL_LIMIT_UM)))

# QP latency, from the isolated simulation's figures
log_path = os.environ.get("ISO_LOG", "")
latency = {}
if os.path.isfile(log_path):
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"FIGURE qp_latency_cycles_pipe(\d+) (-?\d+)", line)
            if match:
                latency[int(match.group(1))] = int(match.group(2))
for pipe in range(PIPES):
    if pipe not in latency or latency[pipe] < 0:
        unread.append("QP latency of pipe %d not in %r" % (pipe, log_path))
        continue
    report("QP latency pipe %d       %d cycles after the pooled-energy register, limit %d: %s"
           % (pipe, latency[pipe], QP_LATENCY_LIMIT, judge("QP latency pipe %d" % pipe, latency[pipe], QP_LATENCY_LIMIT)))

for problem in unread:
    report("not read: %s" % problem)
if unread:
    report("DESIGN REPORT FAIL: %d figures could not be read" % len(unread))
elif missed:
    report("DESIGN REPORT FAIL: %s" % ", ".join(missed))
else:
    report("DESIGN REPORT PASS")

if os.environ.get("REPORT"):
    with open(os.environ["REPORT"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
sys.exit(2 if unread else 1 if missed else 0)
