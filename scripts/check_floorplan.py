# Floorplan and scan check of a placed partition against its flow settings.
# Run: openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb --config flow/pme_part/config.mk [--width UM]

import argparse
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from outline import SITE, ROW, Outline  # noqa: E402

# Utilization target of the partition (cells, taps and macros over the core) and the
# band allowed at placement. The clock tree and hold repair still add a few points.
UTILIZATION_TARGET = 52.0
UTILIZATION_MARGIN = 4.0

# narrowest channel in front of an SRAM's pin edge, in um
MIN_PIN_CHANNEL = 10.0

SCAN_PORTS_IN = "scan_in"
SCAN_PORTS_OUT = "scan_out"
SOUTH_PINS = "pix_"
CLOCK_PIN = "clk"
CLOCK_PIN_TOLERANCE = 1.0
SIGNAL_PIN_LAYERS = {"M4", "M5"}
SUPPLY_PIN_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_buffer(inst):
    return re.match(r"^(BUF|HB|INV)", inst.getMaster().getName()) is not None


def sinks_through_buffers(net):
    """Input pins and output ports that a net reaches, passing through buffers and inverters."""
    pins, ports, seen, work = [], [], set(), [net]
    while work:
        current = work.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        work.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def driver_through_buffers(net):
    """The net behind any buffers and inverters that drive this one."""
    while net is not None:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not is_buffer(driver.getInst()):
            return net
        net = next(iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal())
    return net


def check_settings(settings):
    layer = settings.get("MAX_ROUTING_LAYER", "")
    report(layer == "M6", "settings MAX_ROUTING_LAYER", f"{layer or 'unset'} (M6 required)")


def check_wires(block):
    top = LAYER_ORDER.index("M6")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > top:
                high.add(net.getName())
    report(not high, "routing layers", f"{len(high)} signal nets above M6")


def check_outline(block, outline):
    die, core = block.getDieArea(), block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    wanted_die = (0, 0, outline.width * dbu // 1000, outline.height * dbu // 1000)
    left, bottom, _, top = outline.core
    right = left + outline.sites * SITE
    wanted_core = tuple(value * dbu // 1000 for value in (left, bottom, right, top))
    found_die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    found_core = (core.xMin(), core.yMin(), core.xMax(), core.yMax())

    def box(values):
        return "(" + ", ".join(f"{value / dbu:g}" for value in values) + ")"

    report(found_die == wanted_die and found_core == wanted_core, "outline",
           f"die {box(found_die)}, core {box(found_core)}; width {outline.width / 1000:g} um gives die "
           f"{box(wanted_die)}, core {box(wanted_core)} ({outline.sites} sites, {outline.rows} rows of {ROW / 1000:g} um)")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    low, high = UTILIZATION_TARGET - UTILIZATION_MARGIN, UTILIZATION_TARGET + UTILIZATION_MARGIN
    report(low <= utilization <= high, "utilization",
           f"{utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2;"
           f" band {low:.0f} to {high:.0f}%)")


def pin_side(inst):
    """Edge of the placed macro that holds its signal pins."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                point = odb.Point((geometry.xMin() + geometry.xMax()) // 2, (geometry.yMin() + geometry.yMax()) // 2)
                inst.getTransform().apply(point)
                xs.append(point.getX())
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    return "east" if mean > (box.xMin() + box.xMax()) / 2 else "west"


def check_macros(block, settings):
    core = block.getCoreArea()
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) == 6, "macro count", f"{len(macros)} SRAMs (6 expected)")

    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        report(inside and inst.isFixed(), f"macro {name} inside core",
               f"({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f}) to "
               f"({microns(block, box.xMax()):.2f}, {microns(block, box.yMax()):.2f}), {inst.getPlacementStatus()}")

        intended = odb.dbStringProperty.find(inst, "pme_orientation")
        role = odb.dbStringProperty.find(inst, "pme_role")
        intended = intended.getValue() if intended else None
        report(intended == inst.getOrient(), f"macro {name} orientation",
               f"{inst.getOrient()} ({role.getValue() if role else 'no role'}, intended {intended})")

        side = pin_side(inst)
        face = box.xMax() if side == "east" else box.xMin()
        if side == "east":
            ahead = [other.getBBox().xMin() for other in macros if other is not inst
                     and other.getBBox().xMin() >= face and other.getBBox().yMin() < box.yMax()
                     and other.getBBox().yMax() > box.yMin()] + [core.xMax()]
            channel = min(ahead) - face
        else:
            ahead = [other.getBBox().xMax() for other in macros if other is not inst
                     and other.getBBox().xMax() <= face and other.getBBox().yMin() < box.yMax()
                     and other.getBBox().yMax() > box.yMin()] + [core.xMin()]
            channel = face - max(ahead)
        report(channel >= MIN_PIN_CHANNEL * dbu, f"macro {name} pins toward logic",
               f"pins face {side}, {microns(block, channel):.1f} um of channel in front")

    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first.getName()}/{second.getName()}")
    report(not overlaps, "macro overlap", ", ".join(overlaps) or "none")

    # Standard cells stay out of each macro and its halo.
    halos = []
    for inst in macros:
        box = inst.getBBox()
        halos.append((inst.getName(), box.xMin() - round(halo_x * dbu), box.yMin() - round(halo_y * dbu),
                      box.xMax() + round(halo_x * dbu), box.yMax() + round(halo_y * dbu)))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in halos:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(f"{inst.getName()} in {name}")
    report(not intruders, "macro halos", f"{len(intruders)} cells inside ({halo_x} x {halo_y} um)"
           + (f": {', '.join(intruders[:5])}" if intruders else ""))


def check_pins(block):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    wrong = []
    clock_offset = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        for bpin in pins:
            box = bpin.getBBox()
            layers = {shape.getTechLayer().getName() for shape in bpin.getBoxes()}
            if box.yMin() == die.yMin():
                edge = "south"
            elif box.yMax() == die.yMax():
                edge = "north"
            else:
                edge = "east or west"
            wanted = "south" if name.startswith(SOUTH_PINS) else "north"
            if edge != wanted or not layers <= SIGNAL_PIN_LAYERS:
                wrong.append(f"{name} on {edge} {'/'.join(sorted(layers))}")
            if name == CLOCK_PIN:
                clock_offset = abs((box.xMin() + box.xMax()) / 2 - centre)
    report(not wrong, "pin edges", f"{len(wrong)} misplaced" + (f": {', '.join(wrong[:8])}" if wrong else
           " (pix_* south, the rest north, on M4/M5)"))
    report(clock_offset is not None and clock_offset <= CLOCK_PIN_TOLERANCE * block.getDbUnitsPerMicron(),
           "clock pin", "missing" if clock_offset is None else
           f"{microns(block, clock_offset):.2f} um from the middle of the north edge")


def check_supply_pins(block, outline):
    columns = [x / 1000 for x in outline.columns]
    width = outline.column_width / 1000
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        if bterm is None:
            report(False, f"supply pins {name}", "no pin")
            continue
        stray, per_column = [], {column: 0 for column in columns}
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                centre = microns(block, shape.xMin() + shape.xMax()) / 2
                column = next((c for c in columns if abs(c - centre) < 0.01), None)
                if (shape.getTechLayer().getName() != SUPPLY_PIN_LAYER or column is None
                        or abs(microns(block, shape.xMax() - shape.xMin()) - width) > 0.01):
                    stray.append(f"{shape.getTechLayer().getName()} x={centre:.2f}")
                else:
                    per_column[column] += 1
        empty = [c for c, count in per_column.items() if count == 0]
        report(not stray and not empty, f"supply pins {name}",
               f"{sum(per_column.values())} on M6 at columns {columns} um"
               + (f"; stray {stray[:4]}" if stray else "") + (f"; empty columns {empty}" if empty else ""))


def check_scan(block, require_chains):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    report(not plain and scan, "scan flops", f"{len(scan)} scan flops, {len(plain)} plain"
           + (f": {', '.join(i.getName() for i in plain[:4])}" if plain else ""))

    enable = block.findBTerm("scan_en").getNet()
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    closed = [inst.getName() for inst in gates if driver_through_buffers(inst.findITerm("SE").getNet()) != enable]
    report(not closed, "clock gates on scan_en", f"{len(gates) - len(closed)} of {len(gates)}")

    inputs = sorted((b for b in block.getBTerms() if b.getName().startswith(SCAN_PORTS_IN + "[")),
                    key=lambda b: b.getName())
    stitched = any(inst.findITerm("SI").getNet() is not None for inst in scan)
    if not stitched:
        report(not require_chains, "scan chains", "not stitched")
        return

    visited, lengths, broken = set(), [], []
    for port in inputs:
        index = port.getName()[len(SCAN_PORTS_IN):]
        net, length, end = port.getNet(), 0, None
        while True:
            pins, ports = sinks_through_buffers(net)
            scan_inputs = [p for p in pins if p.getMTerm().getName() == "SI"]
            scan_outputs = [p for p in ports if p.getName().startswith(SCAN_PORTS_OUT)]
            if len(scan_inputs) + len(scan_outputs) != 1:
                broken.append(f"{port.getName()} forks or stops after {length} flops")
                break
            if scan_outputs:
                end = scan_outputs[0].getName()
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in visited:
                broken.append(f"{port.getName()} loops at {inst.getName()}")
                break
            visited.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        if end is not None and end != SCAN_PORTS_OUT + index:
            broken.append(f"{port.getName()} ends at {end}")
        lengths.append(length)
    missing = len(scan) - len(visited)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report(not broken and missing == 0 and balanced and len(lengths) == 2, "scan chains",
           f"{len(lengths)} chains of {lengths} flops, {missing} scan flops outside"
           + (f"; {'; '.join(broken)}" if broken else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--unstitched", action="store_true", help="scan chains may be absent (floorplan)")
    parser.add_argument("--width", help="partition width in um (default: PART_WIDTH of flow/outline.mk)")
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            print(f"FAIL  inputs: {path} does not exist")
            sys.exit(1)
    settings = read_settings(args.config)
    outline = Outline(args.width)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        print(f"FAIL  database: cannot read {args.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    print(f"check_floorplan: {args.odb}")

    check_settings(settings)
    check_wires(block)
    check_outline(block, outline)
    check_utilization(block)
    check_macros(block, settings)
    check_pins(block)
    check_supply_pins(block, outline)
    check_scan(block, not args.unstitched)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} items")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  check could not run: {error!r}")
    sys.exit(1)
