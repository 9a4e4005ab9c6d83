#!/usr/bin/env python3
"""Merge a hardened block's obstructions on its lower layers into one rectangle each.

write_abstract_lef keeps every routed shape on M1 to M4, some 900,000 rectangles
for pme_part (240,000 when bloated), and with the bloated ones the top's detailed
route took 48 minutes an iteration.
The top never routes through a partition below M5, so those layers become one
rectangle over the whole block. M5 and M6 keep their shapes, because the signal
pins sit on M5 at the block's edges and must stay reachable. Implant and well
layers are dropped, since the router does not read them.

An obstruction that overlaps a signal pin on the pin's layer is the pin's own
stub in the layout. Left as an obstruction it breaks the end-of-line keep-out of
every top wire that lands on the pin, so it is folded into the pin's port.
"""
import argparse
import re
import sys


def overlaps(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


FOLD_UM = 1.0
GAP_UM = 0.1


def rect_line(rect, indent="        "):
    return indent + "RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in rect) + " ;"


def split_stub(rect, pin_rects):
    """The stub's part within FOLD_UM of the pin, and what lies beyond a gap."""
    x1 = min(pin[0] for pin in pin_rects) - FOLD_UM
    y1 = min(pin[1] for pin in pin_rects) - FOLD_UM
    x2 = max(pin[2] for pin in pin_rects) + FOLD_UM
    y2 = max(pin[3] for pin in pin_rects) + FOLD_UM
    near = (max(rect[0], x1), max(rect[1], y1), min(rect[2], x2), min(rect[3], y2))
    rest = []
    if rect[1] < y1 - GAP_UM:
        rest.append((rect[0], rect[1], rect[2], y1 - GAP_UM))
    if rect[3] > y2 + GAP_UM:
        rest.append((rect[0], y2 + GAP_UM, rect[2], rect[3]))
    if rect[0] < x1 - GAP_UM:
        rest.append((rect[0], rect[1], x1 - GAP_UM, rect[3]))
    if rect[2] > x2 + GAP_UM:
        rest.append((x2 + GAP_UM, rect[1], rect[2], rect[3]))
    return near, rest


def rect_of(line):
    return tuple(float(value) for value in line.split()[1:5])


def signal_pins(text):
    """Layer and rectangles of each signal pin, with the line that ends its last port."""
    pins = {}
    name = None
    signal = False
    layer = None
    for index, line in enumerate(text):
        stripped = line.strip()
        match = re.match(r"PIN\s+(\S+)", stripped)
        if match and line.startswith("  PIN"):
            name, signal, layer = match.group(1), False, None
            continue
        if name is None:
            continue
        if stripped.startswith("USE SIGNAL"):
            signal = True
        elif stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        elif stripped.startswith("RECT") and signal:
            pins.setdefault(name, {"rects": [], "end": None})["rects"].append((layer, rect_of(stripped)))
        elif stripped == "END" and signal:
            pins[name]["end"] = index
        elif stripped == f"END {name}":
            name = None
    return pins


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
    pins = signal_pins(text)
    if not pins:
        sys.exit(f"{args.lef}: no signal pin")

    # obstructions: merged, kept, or folded into a pin
    obs = []
    folded = {}
    in_obs = False
    layer = None
    dropped = 0
    kept = 0
    for line in text:
        stripped = line.strip()
        if not in_obs:
            if stripped == "OBS":
                in_obs = True
                for name in merge:
                    obs.append(f"      LAYER {name} ;")
                    obs.append(f"        RECT 0 0 {size[0]} {size[1]} ;")
            continue
        if stripped == "END":
            in_obs = False
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            layer = match.group(1)
            if layer in keep:
                obs.append(line)
            continue
        if stripped.startswith("RECT") and layer in keep:
            rect = rect_of(stripped)
            owner = [name for name, pin in pins.items()
                     if any(pin_layer == layer and overlaps(rect, pin_rect)
                            for pin_layer, pin_rect in pin["rects"])]
            if len(owner) > 1:
                sys.exit(f"{args.lef}: obstruction {rect} on {layer} touches pins {owner}")
            if owner:
                # Only the stub's first micron joins the pin. A longer stub is a
                # wire into the block (one of 28 um), and a pin that long draws
                # the top's route over the block. The rest stays an obstruction,
                # a little apart so that it does not touch the pin's end.
                near, rest = split_stub(rect, [pin_rect for pin_layer, pin_rect in pins[owner[0]]["rects"]
                                               if pin_layer == layer])
                folded.setdefault(owner[0], []).append((layer, rect_line(near)))
                for piece in rest:
                    obs.append(rect_line(piece, "     "))
                    kept += 1
                continue
        if stripped.startswith(("RECT", "POLYGON")):
            if layer in keep:
                obs.append(line)
                kept += 1
            else:
                dropped += 1
            continue
        sys.exit(f"{args.lef}: unread line in OBS: {stripped}")
    if in_obs:
        sys.exit(f"{args.lef}: OBS without END")
    if dropped == 0:
        sys.exit(f"{args.lef}: no obstruction to merge")

    # stubs join the pin's last port
    stubs = {}
    for name, shapes in folded.items():
        lines = []
        for layer, rect in shapes:
            lines += [f"      LAYER {layer} ;", rect]
        stubs[pins[name]["end"]] = lines
    out = []
    in_obs = False
    for index, line in enumerate(text):
        stripped = line.strip()
        if in_obs:
            if stripped == "END":
                in_obs = False
                out.append(line)
            continue
        out += stubs.get(index, [])
        out.append(line)
        if stripped == "OBS":
            in_obs = True
            out += obs

    open(args.lef, "w").write("\n".join(out) + "\n")
    print(f"{args.lef}: {dropped} shapes merged into {len(merge)} rectangles, {kept} kept on {sorted(keep)}, "
          f"{sum(len(shapes) for shapes in folded.values())} stubs folded into {len(folded)} pins")


if __name__ == "__main__":
    main()
