#!/usr/bin/env python3
"""Outlines of the partition and the top, derived from the partition's width."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SETTINGS = ROOT / "flow/outline.mk"
MESH = ROOT / "flow/pme_top/mesh.tcl"
LIMITS = {"partition": ROOT / "signoff/pme_part.limits.toml", "top": ROOT / "signoff/pme_top.limits.toml"}

# lengths in nm
PIN_GRID = 48
SITE = 54
ROW = 270
CORE_INSET = 1080
M5_STRAP_PITCH = 2700
MAPPER_MIN = 44000

UTILIZATION = 0.52
SRAM_AREA = 3 * 16.72 * 42 + 3 * 16.72 * 84

# bump grid, in um as the sources file gives it
BUMP_PITCH = 50.0
BUMP_PAD = 20.0

SOUTH_ROW = ["u_part4", "u_part0", "u_part1", "u_part2", "u_part3"]
NORTH_ROW = ["u_part5", "u_part6", "u_part7"]


def settings(path=SETTINGS):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"([A-Z_]+)\s*\??=\s*([0-9.]+)\s*$", line)
        if match:
            found[match[1]] = match[2]
    return found


def tcl_settings(path=MESH):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match[2].strip("{}")
            found[match[1]] = value.split() if " " in value else value
    return found


def nm(value):
    exact = Decimal(str(value)) * 1000
    if exact != exact.to_integral_value():
        raise ValueError(f"{value} um is not a whole number of nm")
    return int(exact)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def bump_net(i, j):
    # VSS on alternate sites; the others alternate VDD and VDD_MSK along each row
    if (i + j) % 2 == 0:
        return "VSS"
    return "VDD" if (i // 2) % 2 == 0 else "VDD_MSK"


class Outline:
    def __init__(self, width=None):
        given = settings()
        self.width = nm(width if width is not None else given["PART_WIDTH"])
        self.height = nm(given["PART_HEIGHT"])
        self.channel_limit = nm(given["PART_CHANNEL"])
        self.margin = nm(given["PART_MARGIN"])
        self.east_limit = nm(given["EAST_MARGIN"])
        self.column_count = int(given["SUPPLY_COLUMNS"])
        self.pitch_limit = nm(given["SUPPLY_PITCH_LIMIT"])
        self.column_width = nm(given["SUPPLY_COLUMN_WIDTH"])

        # partition: the core's top edge on whole rows; the floorplan trims
        # the east edge to whole sites
        self.rows = (self.height - 2 * CORE_INSET) // ROW
        self.sites = (self.width - 2 * CORE_INSET) // SITE
        self.core = (CORE_INSET, CORE_INSET, self.width - CORE_INSET, CORE_INSET + self.rows * ROW)
        self.core_right = CORE_INSET + self.sites * SITE
        self.core_area = self.sites * SITE * self.rows * ROW / 1e6

        # Supply columns, centred, at most the pitch limit apart. The M6 straps
        # end at the last M5 strap, which can stand up to one M5 strap pitch
        # inside the core's edge, so every column keeps that far in.
        self.column_keep = (CORE_INSET + M5_STRAP_PITCH, self.core_right - M5_STRAP_PITCH)
        half = min(self.width // 2 - self.column_keep[0], self.column_keep[1] - self.width // 2) - self.column_width // 2
        self.column_pitch = min(self.pitch_limit, 2 * half // (self.column_count - 1) // 100 * 100)
        offset = (self.width - (self.column_count - 1) * self.column_pitch) // 2
        self.columns = [offset + k * self.column_pitch for k in range(self.column_count)]

        # partitions start on the pin grid, a channel apart or a little less
        self.step = (self.width + self.channel_limit) // PIN_GRID * PIN_GRID
        self.channel = self.step - self.width
        self.south_end = self.margin + 4 * self.step + self.width
        self.north_end = self.margin + 2 * self.step + self.width

        # five squares of side s: the south row and the east margin make 3s,
        # and the notch stands a margin above the south row
        reach = max(-(-(self.south_end + self.east_limit) // 3), 2 * self.margin + self.height)
        side = -(-reach // 1000) * 1000
        self.side = side
        self.top_width = 3 * side
        self.top_height = 2 * side
        self.die = [(0, 0), (3 * side, 0), (3 * side, side), (2 * side, side), (2 * side, 2 * side), (0, 2 * side)]

        # the top's core corners on whole sites and rows
        def site_edge(edge):
            return CORE_INSET + (edge - 2 * CORE_INSET) // SITE * SITE

        def row_edge(edge):
            return CORE_INSET + (edge - 2 * CORE_INSET) // ROW * ROW

        east, notch_x = site_edge(3 * side), site_edge(2 * side)
        notch_y, north = row_edge(side), row_edge(2 * side)
        self.top_core = [(CORE_INSET, CORE_INSET), (east, CORE_INSET), (east, notch_y), (notch_x, notch_y),
                         (notch_x, north), (CORE_INSET, north)]

        north_y = self.margin + self.height + self.channel_limit
        self.places = {}
        for row, y, orientation in ((SOUTH_ROW, self.margin, "N"), (NORTH_ROW, north_y, "FS")):
            for index, name in enumerate(row):
                self.places[name] = (self.margin + index * self.step, y, orientation)
        self.east_margin = 3 * side - self.south_end
        self.north_margin = 2 * side - (north_y + self.height)
        self.notch_strip = side - (self.margin + self.height)
        self.mapper = 2 * side - self.north_end - self.channel
        self.area = 5 * side * side / 1e6
        self.box_area = 6 * side * side / 1e6

        # bumps on a grid centred on the bounding box, where the whole pad
        # lies in the outline
        polygon = [(x / 1000, y / 1000) for x, y in self.die]
        box_width, box_height = self.top_width / 1000, self.top_height / 1000
        columns = int((box_width - BUMP_PAD) // BUMP_PITCH) + 1
        rows = int((box_height - BUMP_PAD) // BUMP_PITCH) + 1
        self.bump_x = (box_width - (columns - 1) * BUMP_PITCH) / 2
        self.bump_y = (box_height - (rows - 1) * BUMP_PITCH) / 2
        self.bumps = []
        for j in range(rows):
            for i in range(columns):
                bx, by = self.bump_x + i * BUMP_PITCH, self.bump_y + j * BUMP_PITCH
                corners = [(bx + dx, by + dy) for dx in (-BUMP_PAD / 2, BUMP_PAD / 2) for dy in (-BUMP_PAD / 2, BUMP_PAD / 2)]
                if all(inside(polygon, cx, cy) for cx, cy in corners):
                    self.bumps.append((bump_net(i, j), bx, by))

        # The M9 pattern of the mesh starts with VDD. It is turned so that a
        # VDD strap lies under the middle of every bump column and the first
        # strap of any net stands within one strap pitch of the core's edge.
        mesh = tcl_settings()
        nets = mesh["m9_nets"]
        pitch, strap, space = (nm(mesh[f"m9_{key}"]) for key in ("pitch", "width", "spacing"))
        unit = strap + space
        if unit * len(nets) != pitch:
            raise ValueError(f"M9 pattern of {len(nets)} straps does not fill the {um(pitch)} um pitch evenly")
        first = nm(self.bump_x) - nm(mesh["mesh_origin"][0])
        offset = first % unit
        if offset < strap / 2:
            offset += unit
        turn = (first - offset) // unit % len(nets)
        self.m9_offset = offset
        self.m9_nets = [nets[(k - turn) % len(nets)] for k in range(len(nets))]

    def utilization(self, cell_area):
        return (cell_area + SRAM_AREA) / self.core_area

    def values(self):
        """The flow's settings, as the configurations take them."""
        def points(polygon):
            return " ".join(f"{um(x)} {um(y)}" for x, y in polygon)
        return {
            "part_die": f"0 0 {um(self.width)} {um(self.height)}",
            "part_core": " ".join(um(value) for value in self.core),
            "supply_offset": um(self.columns[0]),
            "supply_pitch": um(self.column_pitch),
            "top_die": points(self.die),
            "top_core": points(self.top_core),
            "m9_offset": um(self.m9_offset),
            "m9_nets": " ".join(self.m9_nets),
        }


def widest():
    """The widest partition on the pin grid within the locked die area."""
    return int(ceiling("partition") * 1e6 / Outline().height) // PIN_GRID * PIN_GRID


def width_for(cell_area):
    """The widest partition on the pin grid that keeps 52% utilization, whatever the ceiling."""
    rows_height = Outline().rows * ROW / 1000
    width = int((cell_area + SRAM_AREA) / UTILIZATION / rows_height * 1000) + 2 * CORE_INSET
    width = width // PIN_GRID * PIN_GRID + PIN_GRID
    while Outline(width / 1000).utilization(cell_area) < UTILIZATION:
        width -= PIN_GRID
    return width / 1000


def ceiling(level):
    import tomllib
    goals = tomllib.loads(LIMITS[level].read_text()).get("goal", [])
    limits = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2" and "max" in goal]
    if len(limits) != 1:
        raise ValueError(f"{LIMITS[level].name} holds {len(limits)} die_area_um2 ceilings")
    return limits[0]


def table(outline, cell_area, title="value", given=False):
    o = outline
    width_rule = "given" if given else "core width + 2.16, down to 48 nm"
    counts = {net: sum(1 for bump in o.bumps if bump[0] == net) for net in ("VSS", "VDD", "VDD_MSK")}
    rows = [("cells (design report)", "measured", f"{cell_area:,.0f} um2")]
    rows += [
        ("SRAM", "3 x 16.72 x 42 + 3 x 16.72 x 84", f"{SRAM_AREA:,.0f} um2"),
        ("core at 52%", "(cells + SRAM) / 0.52", f"{(cell_area + SRAM_AREA) / UTILIZATION:,.0f} um2"),
        ("core height", f"{o.rows} rows of 0.27 um", f"{um(o.rows * ROW)} um"),
        ("core width at 52%", "core / core height",
         f"{(cell_area + SRAM_AREA) / UTILIZATION / (o.rows * ROW / 1000):.2f} um"),
        ("partition width", width_rule, f"{um(o.width)} um"),
        ("partition die", f"width x {um(o.height)}, ceiling {ceiling('partition'):,.0f} um2",
         f"{o.width * o.height / 1e6:,.0f} um2"),
        ("partition core", f"{o.sites} sites x {o.rows} rows", f"{um(o.sites * SITE)} x {um(o.rows * ROW)} um, "
         f"{o.core_area:,.0f} um2"),
        ("utilization", "(cells + SRAM) / core", f"{100 * o.utilization(cell_area):.1f}%"),
        ("supply columns", f"{len(o.columns)}, centred, at most {um(o.pitch_limit)} um apart",
         ", ".join(um(x) for x in o.columns) + " um"),
        ("channel", "partition pitch - width", f"{um(o.channel)} um"),
        ("south row", "12 + 5 x width + 4 x channel", f"{um(o.south_end)} um"),
        ("s", f"(south row + 26) / 3 up to whole um, at least {um(2 * o.margin + o.height)}", f"{um(o.side)} um"),
        ("top outline", "3s x 2s less the s x s notch",
         f"{um(o.top_width)} x {um(o.top_height)} um less {um(o.side)} x {um(o.side)} um"),
        ("east margin", "3s - south row", f"{um(o.east_margin)} um"),
        ("strip under the notch", "s - (12 + 178)", f"{um(o.notch_strip)} um"),
        ("north margin", "2s - (12 + 2 x 178 + 12)", f"{um(o.north_margin)} um"),
        ("mapper region", "2s - north row - channel", f"{um(o.mapper)} um"),
        ("outline area", f"5s^2 (bounding box 6s^2, ceiling {ceiling('top'):,.0f} um2)",
         f"{o.area:,.0f} um2 ({o.box_area:,.0f} um2)"),
        ("bumps", "50 um grid centred, pad inside",
         f"{len(o.bumps)}: {counts['VSS']} VSS, {counts['VDD']} VDD, {counts['VDD_MSK']} VDD_MSK"),
    ]
    header = ("figure", "rule", title)
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(3)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(cell.ljust(w) for cell, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def check(outline, cell_area):
    o = outline
    failures = []

    def report(ok, item, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}")
        if not ok:
            failures.append(item)

    report(o.width % PIN_GRID == 0, "partition width", f"{um(o.width)} um, {o.width / PIN_GRID:g} M5 pitches")
    limit = ceiling("partition")
    report(o.width * o.height / 1e6 <= limit, "partition die area",
           f"{o.width * o.height / 1e6:,.0f} um2, ceiling {limit:,.0f}")
    first, last = o.columns[0] - o.column_width // 2, o.columns[-1] + o.column_width // 2
    report(first >= o.column_keep[0] and last <= o.column_keep[1] and o.column_pitch <= o.pitch_limit,
           "supply columns", ", ".join(um(x) for x in o.columns) + f" um, {um(o.column_pitch)} um apart, within "
           f"{um(o.column_keep[0])} to {um(o.column_keep[1])} um")
    report(o.channel <= o.channel_limit, "channels", f"{um(o.channel)} um, at most {um(o.channel_limit)}")
    report(o.notch_strip >= o.margin, "strip under the notch", f"{um(o.notch_strip)} um, at least {um(o.margin)}")
    report(o.east_margin >= o.east_limit, "east margin", f"{um(o.east_margin)} um, at least {um(o.east_limit)}")
    report(o.mapper >= MAPPER_MIN, "mapper region", f"{um(o.mapper)} um, at least {um(MAPPER_MIN)}")

    outside = []
    for name, (x, y, _) in o.places.items():
        right, top = x + o.width, y + o.height
        if (x < o.margin or y < o.margin or right > o.top_width - o.margin or top > o.top_height - o.margin
                or right > 2 * o.side - o.margin and top > o.side - o.margin):
            outside.append(name)
    report(not outside, "partitions in the outline", ", ".join(outside) or f"all eight, {um(o.margin)} um clear")

    limit = ceiling("top")
    report(o.box_area <= limit, "top bounding box", f"{o.box_area:,.0f} um2, ceiling {limit:,.0f}")
    if cell_area is not None:
        report(o.utilization(cell_area) >= UTILIZATION, "utilization",
               f"{100 * o.utilization(cell_area):.2f}% at {cell_area:,.0f} um2 of cells")

    if failures:
        print(f"OUTLINE CHECK FAILED: {len(failures)} items")
        return 1
    print("OUTLINE CHECK PASSED")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["value", "table", "check"])
    parser.add_argument("name", nargs="?", help="for value: " + ", ".join(Outline().values()))
    parser.add_argument("--width", help="partition width in um (default: PART_WIDTH of flow/outline.mk)")
    parser.add_argument("--cell-area", type=float, help="partition cell area in um2, as the design report counts it")
    parser.add_argument("--title", default="value", help="heading of the table's value column")
    args = parser.parse_args()

    try:
        if args.action == "table":
            if args.cell_area is None:
                parser.error("table needs --cell-area")
            width = args.width if args.width is not None else width_for(args.cell_area)
            print(table(Outline(width), args.cell_area, args.title, args.width is not None))
            # The utilization stays at 52%, so a partition that needs more than the die-area
            # ceiling allows fails here rather than being narrowed to fit.
            if nm(width) > widest():
                print(f"OUTLINE FAILED: the partition width at 52% is {width:g} um, wider than the "
                      f"{um(widest())} um that the die-area ceiling of {ceiling('partition'):,.0f} um2 allows")
                return 1
            return 0
        outline = Outline(args.width)
        if args.action == "check":
            return check(outline, args.cell_area)
        values = outline.values()
        if args.name not in values:
            parser.error(f"value names one of {', '.join(values)}")
        if outline.width % PIN_GRID:
            raise ValueError(f"partition width {um(outline.width)} um is off the {PIN_GRID} nm pin grid")
        print(values[args.name])
        return 0
    except (ValueError, KeyError, OSError) as error:
        print(f"outline.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
