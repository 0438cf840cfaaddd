#!/usr/bin/env python3
# ==============================================================================
# change_map.py          Picture of a change in metal as a PNG
# ==============================================================================
"""Usage: change_map.py BASE_DEF CHANGE_DEF PNG --lef LEF... --window X0 Y0 X1 Y1

Draws the cells inside the window (um) and the wire of every net whose
routing differs between the two DEFs: segments kept from the base in grey,
new segments by layer (M1 yellow, M2 red, M3 blue, M4 and above white), and
segments that the change took off in dark red. Used spares are green and
other spares teal.
"""

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from check_spares import Lef, Unreadable, box, read_def  # noqa: E402
from ir_map import write_png  # noqa: E402

BACKGROUND = (0, 0, 0)
CELL = (55, 55, 60)
SPARE = (0, 110, 110)
USED = (60, 220, 60)
KEPT = (130, 130, 130)
REMOVED = (120, 20, 20)
LAYERS = {"M1": (230, 210, 40), "M2": (235, 60, 50), "M3": (70, 120, 255)}
UPPER = (240, 240, 240)
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) (?:\d+ )?\) \( (\S+) (\S+) (?:\d+ )?\)")


def routed_nets(path):
    """The routing text of every net, by name"""
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise Unreadable(f"{path} has no NETS section")
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        nets[block.split()[0]] = block
    return nets


def segments(block):
    found = set()
    for layer, x1, y1, x2, y2 in SEGMENT.findall(block):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        found.add((layer, x1, y1, x2, y2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--used", required=True, help="the change's list of used spares")
    parser.add_argument("--scale", type=float, default=50.0, help="pixels a um")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        header, components, _, _ = read_def(args.change)
        base_nets = routed_nets(args.base)
        change_nets = routed_nets(args.change)
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    except (OSError, Unreadable) as error:
        sys.exit(f"change_map: cannot draw: {error}")
    units = next(int(words[3]) for words in header if words[:3] == ["UNITS", "DISTANCE", "MICRONS"])
    x0, y0, x1, y1 = args.window
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = numpy.zeros((height, width, 3), numpy.uint8)
    pixels[:, :] = BACKGROUND

    def paint(bx0, by0, bx1, by1, color, least=1):
        left, right = int((bx0 - x0) * args.scale), int(numpy.ceil((bx1 - x0) * args.scale))
        top, bottom = height - int(numpy.ceil((by1 - y0) * args.scale)), height - int((by0 - y0) * args.scale)
        right, bottom = max(right, left + least), max(bottom, top + least)
        pixels[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = color

    for name, (master, place) in components.items():
        if place is None or master not in lef.sizes or lef.sizes[master][0] > 10:
            continue
        cx0, cy0, cx1, cy1 = box(lef, master, place, units)
        if cx1 < x0 or cx0 > x1 or cy1 < y0 or cy0 > y1 or master.startswith(("FILLER", "TAPCELL")):
            continue
        color = USED if name in used else SPARE if name.startswith("spare_g") else CELL
        paint(cx0 + 0.02, cy0 + 0.02, cx1 - 0.02, cy1 - 0.02, color)

    changed = [name for name in set(base_nets) | set(change_nets) if base_nets.get(name) != change_nets.get(name)]
    if not changed:
        sys.exit("change_map: the two DEFs route every net alike")
    for name in changed:
        before = segments(base_nets.get(name, ""))
        after = segments(change_nets.get(name, ""))
        for kind, group in (("removed", before - after), ("kept", before & after), ("added", after - before)):
            for layer, sx0, sy0, sx1, sy1 in group:
                color = REMOVED if kind == "removed" else KEPT if kind == "kept" else LAYERS.get(layer, UPPER)
                half = 0.009 if layer in LAYERS else 0.04
                paint(min(sx0, sx1) / units - half, min(sy0, sy1) / units - half,
                      max(sx0, sx1) / units + half, max(sy0, sy1) / units + half, color, least=2)
    write_png(args.png, pixels)
    print(f"change_map: {len(changed)} changed nets drawn into {args.png}")


if __name__ == "__main__":
    main()
