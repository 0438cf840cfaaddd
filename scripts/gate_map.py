#!/usr/bin/env python3
# ==============================================================================
# gate_map.py          Picture of an SRAM clock gate as a PNG
# ==============================================================================
"""Usage: gate_map.py DEF PNG --lef LEF... --gate INSTANCE --window X0 Y0 X1 Y1 [--scale N]

Draws the window (um) of a routed DEF round one SRAM clock gate:
  grey          cells (fillers, decaps and taps darker)
  dark blue     SRAM macro outline
  bright green  the gate
  white         the SRAM clock pin
  yellow        GCLK wire on M1
  red           GCLK wire on M2
  blue          GCLK wire on M3
  orange        GCLK wire on M4 and above
  dim purple    wire of the gate's CLK net
Vias are squares in the color of their upper layer.
"""

import argparse
import math
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from check_spares import Lef, Unreadable, box, read_def  # noqa: E402
from ir_map import write_png  # noqa: E402

# ------------------------------------------------------------------------------
# Colors and widths
# ------------------------------------------------------------------------------

BACKGROUND = (0, 0, 0)
CELL       = (105, 105, 110)
FILL       = (50, 50, 55)
MACRO      = (30, 50, 160)
MACRO_AREA = (8, 12, 36)
GATE       = (40, 240, 60)
PIN        = (255, 255, 255)
CLOCK_IN   = (120, 70, 140)
LAYERS     = {"M1": (235, 215, 40), "M2": (235, 50, 45), "M3": (60, 110, 255)}
UPPER      = (255, 140, 20)

# Routing widths of the ASAP7 metal stack, in um
WIDTHS = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
          "M6": 0.032, "M7": 0.032, "M8": 0.040, "M9": 0.040}

GATE_OUTPUT = "GCLK"
GATE_INPUT = "CLK"
SRAM_CLOCK = "clk"
PIN_PIXELS = 11
KEYWORDS = {"SHAPE", "SOURCE", "USE", "WEIGHT", "PROPERTY", "SHIELDNET", "VPIN", "SUBNET"}


# ------------------------------------------------------------------------------
# LEF pin shapes
# ------------------------------------------------------------------------------

def pin_shapes(paths, master, pin):
    """(layer, x0, y0, x1, y1) of one pin of one macro, in um"""
    shapes = []
    inside = in_pin = False
    layer = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == master
            elif inside and words[0] == "PIN":
                in_pin = words[1] == pin
            elif inside and in_pin and words[0] == "LAYER":
                layer = words[1]
            elif inside and in_pin and words[0] == "RECT":
                shapes.append((layer, *map(float, words[1:5])))
            elif inside and words[0] == "END" and words[1:2] == [pin]:
                in_pin = False
    return shapes


def orient(x, y, width, height, orientation):
    """Cell point to placed offset, by the DEF orientation"""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (height - y, width - x), "FE": (y, x),
    }[orientation]


def placed_shape(shape, size, place, units):
    layer, sx0, sy0, sx1, sy1 = shape
    x, y, orientation = place
    ax, ay = orient(sx0, sy0, *size, orientation)
    bx, by = orient(sx1, sy1, *size, orientation)
    left, bottom = x / units, y / units
    return layer, left + min(ax, bx), bottom + min(ay, by), left + max(ax, bx), bottom + max(ay, by)


# ------------------------------------------------------------------------------
# DEF routing
# ------------------------------------------------------------------------------

def gate_nets(path, gate):
    """Pins, name and routing words of every net on the gate, by gate pin"""
    nets = {}
    section = False
    statement = None
    with open(path) as handle:
        for line in handle:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if statement is None:
                if not words or words[0] != "-":
                    continue
                statement = []
            statement.extend(words)
            if not line.rstrip().endswith(";"):
                continue
            if gate in statement:
                pairs = []
                i = 2
                while i + 3 < len(statement) and statement[i] == "(":
                    pairs.append((statement[i + 1], statement[i + 2]))
                    i += 4
                for instance, pin in pairs:
                    if instance == gate:
                        nets[pin] = (statement[1], pairs, statement[i:])
            statement = None
    return nets


def wiring(words):
    """Wires (layer, x0, y0, x1, y1), vias (name, x, y) and patches, in DEF units"""
    wires, vias, patches = [], [], []
    i = 0
    while i < len(words) and words[i] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        i += 1
    layer = point = None
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer, point = words[i + 1], None
            i += 2
        elif word == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                wires.append((layer, *point, x, y))
            point = (x, y)
            i = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[i + 2:i + 6])
            patches.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            i += 7
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
        elif word in ("TAPER", "VIRTUAL"):
            i += 1
        elif word == "+":
            # Options after the routing end it, such as USE or WEIGHT.
            if words[i + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            i += 1
        elif word == ";":
            break
        elif point is not None and word not in KEYWORDS:
            vias.append((word, *point))
            i += 1
        else:
            raise Unreadable(f"cannot read '{word}' in the routing")
    return wires, vias, patches


def via_layer(name):
    """Upper metal of a via named VIAab"""
    digits = [character for character in name if character.isdigit()]
    return f"M{digits[1]}" if len(digits) >= 2 else "M9"


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def add_note(path, keyword, text):
    """tEXt chunk after the PNG header chunk"""
    data = open(path, "rb").read()
    body = b"tEXt" + keyword.encode() + b"\0" + text.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header_end = 8 + 25
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gate", required=True, help="instance of the clock gate")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=80.0, help="pixels a um")
    args = parser.parse_args()

    # Layout and nets
    try:
        lef = Lef(args.lef)
        header, components, _, _ = read_def(args.def_file)
        if args.gate not in components:
            raise Unreadable(f"gate {args.gate} is not in {args.def_file}")
        nets = gate_nets(args.def_file, args.gate)
        for pin in (GATE_OUTPUT, GATE_INPUT):
            if pin not in nets:
                raise Unreadable(f"no net on pin {pin} of {args.gate}")
        output_name, output_pins, output_words = nets[GATE_OUTPUT]
        srams = [instance for instance, pin in output_pins if pin == SRAM_CLOCK]
        if len(srams) != 1:
            raise Unreadable(f"net {output_name} reaches {len(srams)} SRAM clock pins, not one")
        sram = srams[0]
        gate_master, gate_place = components[args.gate]
        sram_master, sram_place = components[sram]
        for master in (gate_master, sram_master):
            if master not in lef.sizes:
                raise Unreadable(f"no LEF view of {master}")
        clock_pin = pin_shapes(args.lef, sram_master, SRAM_CLOCK)
        gate_pin = pin_shapes(args.lef, gate_master, GATE_OUTPUT)
        if not clock_pin or not gate_pin:
            raise Unreadable(f"no shapes of {sram_master} {SRAM_CLOCK} or {gate_master} {GATE_OUTPUT} in the LEF")
        output_wires = wiring(output_words)
        input_wires = wiring(nets[GATE_INPUT][2])
    except (OSError, Unreadable, IndexError, ValueError) as error:
        sys.exit(f"gate_map: cannot draw: {error}")
    if not output_wires[0] and not output_wires[1]:
        sys.exit(f"gate_map: net {output_name} has no routing")

    units = next(int(words[3]) for words in header if words[:3] == ["UNITS", "DISTANCE", "MICRONS"])
    x0, y0, x1, y1 = args.window
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = numpy.zeros((height, width, 3), numpy.uint8)
    pixels[:, :] = BACKGROUND

    def paint(bx0, by0, bx1, by1, color, least=1):
        left, right = int((bx0 - x0) * args.scale), int(math.ceil((bx1 - x0) * args.scale))
        top, bottom = height - int(math.ceil((by1 - y0) * args.scale)), height - int((by0 - y0) * args.scale)
        if right - left < least:
            left, right = (left + right - least) // 2, (left + right - least) // 2 + least
        if bottom - top < least:
            top, bottom = (top + bottom - least) // 2, (top + bottom - least) // 2 + least
        pixels[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = color

    def draw_wires(found, color_of, least):
        wires, vias, patches = found
        for layer, wx0, wy0, wx1, wy1 in wires:
            half = WIDTHS.get(layer, 0.04) / 2
            paint(min(wx0, wx1) / units - half, min(wy0, wy1) / units - half,
                  max(wx0, wx1) / units + half, max(wy0, wy1) / units + half, color_of(layer), least)
        for layer, px0, py0, px1, py1 in patches:
            paint(px0 / units, py0 / units, px1 / units, py1 / units, color_of(layer), least)
        for name, vx, vy in vias:
            half = WIDTHS.get(via_layer(name), 0.04)
            paint(vx / units - half, vy / units - half, vx / units + half, vy / units + half,
                  color_of(via_layer(name)), least + 2)

    # Cells
    for name, (master, place) in components.items():
        if place is None or master not in lef.sizes or name in (args.gate, sram):
            continue
        cx0, cy0, cx1, cy1 = box(lef, master, place, units)
        if cx1 < x0 or cx0 > x1 or cy1 < y0 or cy0 > y1:
            continue
        color = FILL if master.startswith(("FILLER", "TAPCELL", "DECAP")) else CELL
        paint(cx0 + 0.01, cy0 + 0.01, cx1 - 0.01, cy1 - 0.01, color)

    # SRAM outline
    sx0, sy0, sx1, sy1 = box(lef, sram_master, sram_place, units)
    line = 3 / args.scale
    paint(sx0, sy0, sx1, sy1, MACRO)
    paint(sx0 + line, sy0 + line, sx1 - line, sy1 - line, MACRO_AREA)

    # Gate and its wires
    gx0, gy0, gx1, gy1 = box(lef, gate_master, gate_place, units)
    paint(gx0 + 0.01, gy0 + 0.01, gx1 - 0.01, gy1 - 0.01, GATE)
    draw_wires(input_wires, lambda layer: CLOCK_IN, 3)
    draw_wires(output_wires, lambda layer: LAYERS.get(layer, UPPER), 6)

    # The clock pin is far under a pixel wide, so it is drawn PIN_PIXELS wide.
    sram_size = lef.sizes[sram_master]
    clock_shapes = [placed_shape(shape, sram_size, sram_place, units) for shape in clock_pin]
    for _, px0, py0, px1, py1 in clock_shapes:
        paint(px0, py0, px1, py1, PIN, PIN_PIXELS)
    write_png(args.png, pixels)
    add_note(args.png, "Software", "scripts/gate_map.py")
    add_note(args.png, "Comment", f"{args.gate} in {os.path.basename(args.def_file)}, "
             f"window {' '.join(f'{value:g}' for value in args.window)} um")

    # Distance and layers
    gate_shapes = [placed_shape(shape, lef.sizes[gate_master], gate_place, units)
                   for shape in gate_pin if shape[0].startswith("M")]
    gap = min(math.hypot(max(a[1] - b[3], b[1] - a[3], 0), max(a[2] - b[4], b[2] - a[4], 0))
              for a in gate_shapes for b in clock_shapes)
    wires, vias, _ = output_wires
    length = sum(abs(wx1 - wx0) + abs(wy1 - wy0) for _, wx0, wy0, wx1, wy1 in wires) / units
    layers = sorted({wire[0] for wire in wires} | {via_layer(via[0]) for via in vias})
    print(f"gate_map: {args.gate} ({gate_master}) at ({gx0:.3f}, {gy0:.3f}) um")
    print(f"gate_map: SRAM {sram} ({sram_master}) {SRAM_CLOCK} pin at "
          f"({clock_shapes[0][1]:.3f}, {clock_shapes[0][2]:.3f}) um")
    print(f"gate_map: net {output_name}, {GATE_OUTPUT} pin {gap:.3f} um from {SRAM_CLOCK}, "
          f"{length:.3f} um of wire on {' '.join(layers)}, vias {' '.join(via[0] for via in vias)}")
    print(f"gate_map: {GATE_INPUT} net {nets[GATE_INPUT][0]}, drawn into {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
