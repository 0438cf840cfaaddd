#!/usr/bin/env python3
# ==============================================================================
# check_utilization.py          Core utilization at placement and at the end
# ==============================================================================

import argparse
import gzip
import re
import sys

# Fill and decap cells only take up free row space, so they are left out.
# Tap cells and SRAMs count, as in the floorplan's sizing.
UNCOUNTED = re.compile(r"^(FILLER|DECAP)\w*$")
TAP = re.compile(r"^TAPCELL\w*$")
BUFFER = re.compile(r"^(BUF|HB)\w*$")
INVERTER = re.compile(r"^INV\w*$")


class ReadError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings, LEF and DEF
# ------------------------------------------------------------------------------

def read_settings(path, names):
    """Plain values of 'set NAME VALUE' lines of a Tcl file"""
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(str(error))
    for name in names:
        match = re.search(rf"^set\s+{name}\s+([^\s;{{}}]+)", text, re.M)
        if not match:
            raise ReadError(f"{path} sets no {name}")
        settings[name] = match.group(1)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        pin = False
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ReadError(str(error))
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], False
            elif macro and words[0] in ("PIN", "OBS"):
                pin = True
            elif macro and not pin and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    if not sizes:
        raise ReadError("no macro sizes in the LEF files")
    return sizes


def read_def(path):
    """Units, die box and {instance: master} of a DEF"""
    units = die = declared = None
    components = {}
    inside = ended = False
    entry = ""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if inside:
                    if words[:2] == ["END", "COMPONENTS"]:
                        inside = False
                        continue
                    entry += " " + line.strip()
                    if entry.rstrip().endswith(";"):
                        fields = entry.split()
                        if len(fields) < 3 or fields[0] != "-":
                            raise ReadError(f"cannot read component: {entry.strip()[:80]}")
                        components[fields[1]] = fields[2]
                        entry = ""
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
    except (OSError, ValueError, IndexError, EOFError, UnicodeDecodeError) as error:
        raise ReadError(str(error))
    if units is None or die is None or declared is None:
        raise ReadError("no UNITS, DIEAREA or COMPONENTS")
    if len(components) != declared:
        raise ReadError(f"COMPONENTS declares {declared} and lists {len(components)}")
    if not ended:
        raise ReadError("no END DESIGN, the file is cut short")
    return units, die, components


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

def tally(components, sizes):
    counts = {"cells": 0, "taps": 0, "srams": 0, "area": 0.0}
    for name, master in components.items():
        if UNCOUNTED.match(master):
            continue
        if master not in sizes:
            raise ReadError(f"{name}: master {master} is in no LEF")
        counts["area"] += sizes[master]
        if TAP.match(master):
            counts["taps"] += 1
        elif "_ASAP7_" in master:
            counts["cells"] += 1
        else:
            counts["srams"] += 1
    return counts


def core_area(units, die, margin):
    width = (die[2] - die[0]) / units - 2 * margin
    height = (die[3] - die[1]) / units - 2 * margin
    if width <= 0 or height <= 0:
        raise ReadError(f"die of {width + 2 * margin} x {height + 2 * margin} um leaves no core")
    return width * height


def main():
    parser = argparse.ArgumentParser(description="Core utilization of the placed and the final design")
    parser.add_argument("--settings", required=True, help="flow settings (flow/tables.tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--final", required=True, help="final DEF")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings, ("target_utilization", "utilization_margin",
                                                      "core_margin", "layout_buffers", "buffer_master"))
        target = float(settings["target_utilization"])
        margin = float(settings["utilization_margin"])
        allowance_count = int(settings["layout_buffers"])
        sizes = read_lef_sizes(arguments.lef)
        if settings["buffer_master"] not in sizes:
            raise ReadError(f"buffer {settings['buffer_master']} is in no LEF")
        allowance = allowance_count * sizes[settings["buffer_master"]]
        designs = {}
        for stage, path in (("placed", arguments.placed), ("final", arguments.final)):
            try:
                units, die, components = read_def(path)
                designs[stage] = (components, tally(components, sizes),
                                  core_area(units, die, float(settings["core_margin"])))
            except ReadError as error:
                raise ReadError(f"{path}: {error}")
    except (ReadError, ValueError) as error:
        print(f"utilization: FAIL (cannot check: {error})")
        return 2

    placed_components, placed, placed_core = designs["placed"]
    final_components, final, final_core = designs["final"]
    if abs(placed_core - final_core) > 1e-6:
        print(f"utilization: FAIL (cores differ: {placed_core:.1f} um2 placed, {final_core:.1f} um2 final)")
        return 1

    # Table
    print(f"  {'design':<30} {'cells':>8} {'taps':>6} {'SRAMs':>6} {'area um2':>10} {'core um2':>10} {'util':>7}")
    rows = (("placed", placed, placed["area"]),
            (f"placed + {allowance_count} {settings['buffer_master']}", placed, placed["area"] + allowance),
            ("final", final, final["area"]))
    for title, counts, area in rows:
        print(f"  {title:<30} {counts['cells']:>8} {counts['taps']:>6} {counts['srams']:>6} "
              f"{area:>10.1f} {placed_core:>10.1f} {100 * area / placed_core:>6.2f}%")

    # Cells that the tree, the repairs and the ECO added or took away
    added = [final_components[name] for name in final_components.keys() - placed_components.keys()
             if not UNCOUNTED.match(final_components[name])]
    removed = [placed_components[name] for name in placed_components.keys() - final_components.keys()
               if not UNCOUNTED.match(placed_components[name])]
    buffers = sum(1 for master in added if BUFFER.match(master))
    inverters = sum(1 for master in added if INVERTER.match(master))
    growth = final["area"] - placed["area"]
    print(f"  after placement: {len(added)} cells added ({buffers} buffers, {inverters} inverters), "
          f"{len(removed)} removed, area {growth:+.1f} um2 against the allowance of {allowance:.1f} um2")

    # Verdict
    lowest, highest = target - margin, target + margin
    figures = (("placed with the allowance", placed["area"] + allowance),
               ("final", final["area"]))
    parts, outside = [], []
    for title, area in figures:
        share = area / placed_core
        room = highest * placed_core - area
        parts.append(f"{100 * share:.2f}% {title}, room {room:.1f} um2")
        if share > highest:
            outside.append(f"{title} over the band")
        elif share < lowest:
            outside.append(f"{title} under the band")
    summary = "; ".join(parts) + f"; target {100 * target:g}% +/- {100 * margin:g}"
    if outside:
        print(f"utilization: FAIL ({', '.join(outside)}; {summary})")
        return 1
    print(f"utilization: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
