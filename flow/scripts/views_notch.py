#!/usr/bin/env python3
"""Clear the obstructions that write_abstract_lef puts over the notch of an L-shaped block.

The abstract writer fills the part of the bounding box outside the die polygon
with an obstruction on every layer, which would keep the chip out of the
notch. Each obstruction rectangle is cut back to the part outside the notch.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from outline import Outline  # noqa: E402


def notch_of(width):
    outline = Outline(width)
    side = outline.side / 1000
    return 2 * side, side, 3 * side, 2 * side


def outside(rect, notch):
    """Parts of rect that lie outside notch, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [rect]
    parts = []
    if x0 < nx0:
        parts.append((x0, y0, nx0, y1))
    if x1 > nx1:
        parts.append((nx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, nx0), min(x1, nx1)
    if y0 < ny0:
        parts.append((middle_x0, y0, middle_x1, ny0))
    if y1 > ny1:
        parts.append((middle_x0, ny1, middle_x1, y1))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--width", help="partition width in um (default: PART_WIDTH of flow/outline.mk)")
    args = parser.parse_args()

    notch = notch_of(args.width)
    lines = Path(args.lef).read_text().splitlines()
    rect = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
    output = []
    in_obs = False
    cut = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif stripped == "END" and in_obs:
            in_obs = False
        match = rect.match(line) if in_obs else None
        if match:
            box = tuple(float(value) for value in match.groups()[1:])
            parts = outside(box, notch)
            if parts != [box]:
                cut += 1
                output.extend(f"{match[1]}RECT {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in parts)
                continue
        output.append(line)
    Path(args.lef).write_text("\n".join(output) + "\n")
    print(f"{args.lef}: notch {notch[0]:g} {notch[1]:g} {notch[2]:g} {notch[3]:g}, {cut} obstructions cut back")


if __name__ == "__main__":
    main()
