#!/usr/bin/env python3
# ==============================================================================
# ir_map.py          Drop map of one rail as a PNG
# ==============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

# ------------------------------------------------------------------------------
# Colors
# ------------------------------------------------------------------------------

# Dark blue at no drop through green and yellow to red at the scale's top
STOPS = numpy.array([
    [0.00, 20, 30, 110],
    [0.25, 30, 110, 220],
    [0.50, 40, 190, 90],
    [0.75, 240, 220, 40],
    [1.00, 220, 30, 30],
])


def colors(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, STOPS[:, 0], STOPS[:, column]) for column in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\0" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage file of analyze_power_grid")
    parser.add_argument("png")
    parser.add_argument("--report", required=True, help="report of flow/ir.tcl, for the supply and the limit")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the stage, for the die")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    arguments = parser.parse_args()

    # Supply and limit from the report, die from the DEF; red is the limit
    try:
        report = open(arguments.report).read()
        supply = float(re.search(r"^supply\s+([\d.]+) V", report, re.M).group(1))
        limit_pct = float(re.search(r"^limit\s+([\d.]+)% per rail", report, re.M).group(1))
        with open(arguments.def_file) as design:
            head = "".join(line for _, line in zip(range(200), design))
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M).group(1))
        box = [float(value) for value in
               re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M).groups()]
    except (OSError, AttributeError) as error:
        sys.exit(f"ir_map: cannot read the supply, limit or die: {error}")
    die_width, die_height = (box[2] - box[0]) / units, (box[3] - box[1]) / units
    scale_mv = supply * 1e3 * limit_pct / 100
    nominal = supply if arguments.rail == "VDD" else 0.0

    try:
        table = numpy.genfromtxt(arguments.voltages, delimiter=",", skip_header=1, usecols=(3, 4, 5))
    except (OSError, ValueError) as error:
        sys.exit(f"ir_map: cannot read {arguments.voltages}: {error}")
    if table.ndim != 2 or len(table) == 0 or numpy.isnan(table).any():
        sys.exit(f"ir_map: {arguments.voltages} holds no voltages")
    x, y, volts = table.T
    drop_mv = numpy.abs(volts - nominal) * 1e3

    # Each pixel shows the worst node inside it. Pixels with no node take the
    # nearest drawn value along their row, so that the map has no holes.
    width = arguments.width
    height = max(1, round(width * die_height / die_width))
    column = numpy.clip((x / die_width * width).astype(int), 0, width - 1)
    row = numpy.clip(((1 - y / die_height) * height).astype(int), 0, height - 1)
    worst = numpy.full((height, width), numpy.nan)
    order = numpy.argsort(drop_mv)
    worst[row[order], column[order]] = drop_mv[order]
    for line in worst:
        known = ~numpy.isnan(line)
        if known.any():
            line[~known] = numpy.interp(numpy.flatnonzero(~known), numpy.flatnonzero(known), line[known])
    empty = numpy.isnan(worst)
    pixels = colors(numpy.nan_to_num(worst) / scale_mv)
    pixels[empty] = 0

    # Cross at the worst node
    peak = int(numpy.argmax(drop_mv))
    for offset in range(-6, 7):
        pixels[numpy.clip(row[peak] + offset, 0, height - 1), column[peak]] = 255
        pixels[row[peak], numpy.clip(column[peak] + offset, 0, width - 1)] = 255

    write_png(arguments.png, pixels)
    print(f"ir_map: {arguments.png}, {width} x {height} px, red at {scale_mv:.2f} mV, "
          f"worst {drop_mv[peak]:.2f} mV at ({x[peak]:.1f}, {y[peak]:.1f}) um")


if __name__ == "__main__":
    main()
