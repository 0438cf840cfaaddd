#!/usr/bin/env python3
# ==============================================================================
# spare_map.py          Map of the spare cells as a PNG
# ==============================================================================

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from check_spares import SPARE_KINDS, Lef, Unreadable, box, read_def, row_rectangles  # noqa: E402
from ir_map import write_png  # noqa: E402

# ------------------------------------------------------------------------------
# Colors
# ------------------------------------------------------------------------------

BACKGROUND = (0, 0, 0)
ROWS = (45, 45, 45)
SRAM = (95, 95, 110)
KIND_COLORS = {
    "sdff": (255, 150, 30),
    "buf": (230, 60, 230),
    "tiehi": (60, 200, 255),
    "tielo": (60, 200, 255),
    "tie": (60, 200, 255),
}
LOGIC = (90, 230, 90)


def fill(pixels, scale, height, x0, y0, x1, y1, color, least=0):
    """Paints a box given in um; y grows upward in the layout and downward in
    the picture. least widens a box to that many pixels."""
    left, right = int(x0 * scale), int(numpy.ceil(x1 * scale))
    top, bottom = height - int(numpy.ceil(y1 * scale)), height - int(y0 * scale)
    right = max(right, left + least)
    bottom = max(bottom, top + least)
    pixels[max(top, 0):bottom, max(left, 0):right] = color


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a um")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        header, components, blockages, _ = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        sys.exit(f"spare_map: cannot draw: {error}")
    units = next(int(words[3]) for words in header if words[:3] == ["UNITS", "DISTANCE", "MICRONS"])
    die = next(words for words in header if words[0] == "DIEAREA")
    die_x, die_y = int(die[6]) / units, int(die[7]) / units

    width, height = int(numpy.ceil(die_x * args.scale)), int(numpy.ceil(die_y * args.scale))
    pixels = numpy.zeros((height, width, 3), numpy.uint8)
    pixels[:, :] = BACKGROUND

    # Rows, SRAMs and spares
    for rectangle in row_rectangles(header, lef, units):
        fill(pixels, args.scale, height, *rectangle, ROWS)
    drawn = 0
    for name, (master, place) in sorted(components.items()):
        if place is None or master not in lef.sizes:
            continue
        if lef.sizes[master][0] > 10:
            fill(pixels, args.scale, height, *box(lef, master, place, units), SRAM)
        elif name.startswith("spare_g"):
            kind = name.split("_")[2]
            if kind not in SPARE_KINDS and kind != "tie":
                continue
            fill(pixels, args.scale, height, *box(lef, master, place, units),
                 KIND_COLORS.get(kind, LOGIC), least=2)
            drawn += 1
    if not drawn:
        sys.exit(f"spare_map: no spare cell in {args.def_file}")
    write_png(args.png, pixels)
    print(f"spare_map: {drawn} spare and tie cells drawn into {args.png}")


if __name__ == "__main__":
    main()
