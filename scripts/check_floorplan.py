#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py          Placed layout against the floorplan and scan targets
# ==============================================================================
"""Usage: check_floorplan.py [--only ITEM,...] [--sdc FILE]... PLACED.def

Reads the flow settings from flow/tables.tcl and flow/floorplan.tcl, and the
LEF views of the platform (PLATFORM_DIR, else FLOW_HOME/platforms/asap7).
The items constraints and grid run openroad on the DEF. Exits 1 on any miss
and on anything that cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")
ITEMS = ("plan", "placed", "outline", "aspect", "utilization", "srams", "macros", "keepouts", "pins",
         "layers", "supply", "scan", "constraints", "grid")

# Targets of the plan that the flow settings must keep
PLAN = {
    "target_utilization": 0.63,
    "aspect_ratio":       1.4,
    "sram_banks":         12,
    "sram_channel":       10.0,
    "scan_chains":        16,
}
# Outline frozen with the RTL (run R06), in um
PLAN_DIE  = (345.060, 247.590)
PLAN_CORE = (340.740, 243.270)
PLAN_CLOCKS = {"clk", "axi_aclk"}
PLAN_ASYNC  = {"rst_n", "axi_aresetn"}
PLAN_SIDES = {
    "clk":         ("west south", "corner"),
    "axi_aclk":    ("west south", "corner"),
    "rst_n":       ("south", "corner"),
    "axi_aresetn": ("south", "corner"),
    "tone_*":      ("west", None),
    "usig_*":      ("west", None),
    "flag_*":      ("east", None),
    "s_axi_*":     ("north", None),
    "scan_en":     ("south", None),
    "scan_in*":    ("south", None),
    "scan_out*":   ("south", None),
}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path):
    """Values of the set commands at the start of lines in a Tcl file. A braced
    value on one line stays a string, one over several lines becomes a list."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\S+)[ \t]+", text, re.M):
        start = match.end()
        if text[start] != "{":
            value = text[start:text.index("\n", start)].split(";#")[0].strip()
            settings[match.group(1)] = value
            continue
        depth, i = 0, start
        while True:
            if text[i] == "\\":
                i += 2
                continue
            depth += {"{": 1, "}": -1}.get(text[i], 0)
            if depth == 0:
                break
            i += 1
        value = text[start + 1:i]
        settings[match.group(1)] = value.split() if "\n" in value else value
    return settings


def read_halo(path):
    text = open(path).read()
    x = re.search(r"-halo_width_x\s+([\d.]+)", text)
    y = re.search(r"-halo_width_y\s+([\d.]+)", text)
    if not x or not y:
        raise Unreadable(f"{path}: no -halo_width_x and -halo_width_y on the tap cells")
    return float(x.group(1)), float(y.group(1))


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = defaultdict(dict)
        self.uses = defaultdict(dict)
        self.shapes = defaultdict(list)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                self.classes[macro] = words[1]
            elif key == "SIZE" and pin is None:
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "DIRECTION" and pin:
                self.directions[macro][pin] = words[1]
            elif key == "USE" and pin:
                self.uses[macro][pin] = words[1]
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin and self.classes.get(macro) == "BLOCK":
                self.shapes[macro].append((pin, layer, tuple(float(w) for w in words[1:5])))
            elif key == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = pin = None
                elif words[1] == pin:
                    pin = None


def read_def(path):
    """Header statements and the statements of each section, each a list of
    words. Counts must agree with the section headers."""
    result = {"HEADER": []}
    section = None
    expected = 0
    buffer = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section, expected = words[0], int(words[1])
                    result[section] = []
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                else:
                    result["HEADER"].append(words)
                continue
            if words[:2] == ["END", section]:
                if buffer:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                if len(result[section]) != expected:
                    raise Unreadable(f"{path}: {section} holds {len(result[section])} statements, "
                                     f"its header says {expected}")
                section = None
                continue
            if not buffer and words[0] != "-":
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:60]}' in {section}")
            buffer.extend(words)
            if words[-1] == ";":
                result[section].append(buffer)
                buffer = []
    if section or not ended:
        raise Unreadable(f"{path}: ends before END DESIGN")
    missing = [name for name in SECTIONS if name not in result]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return result


def placed_at(words):
    for key in ("PLACED", "FIXED", "FIRM", "COVER"):
        if key in words:
            i = words.index(key)
            return int(words[i + 2]), int(words[i + 3]), words[i + 5], key
    return None


def transform(shape, size, origin, orient):
    """LEF rectangle of a macro pin in placed microns."""
    (x0, y0, x1, y1), (width, height), (ox, oy) = shape, size, origin
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (ox + x0, oy + y0, ox + x1, oy + y1)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, only):
        self.only = only
        self.passed = 0
        self.failed = 0

    def wanted(self, item):
        return not self.only or item in self.only

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'MISS'}  {name:<22} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def summary(problems, limit=6):
    return "; ".join(problems[:limit]) + (f" (and {len(problems) - limit} more)" if len(problems) > limit else "")


# ------------------------------------------------------------------------------
# Checks in openroad
# ------------------------------------------------------------------------------

OPENROAD_SCRIPT = """
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file

foreach sdc $sdc_files {
  puts "@@ sdc $sdc"
  if {[catch {read_sdc $sdc} message]} {
    puts "@@ sdc-error $message"
  }
  puts "@@ sdc-end"
}

foreach net $grid_nets {
  puts "@@ grid $net"
  if {[catch {check_power_grid -net $net} message]} {
    puts "@@ grid-error $message"
  }
  puts "@@ grid-end"
}
puts "@@ done"
"""


def tcl_list(values):
    return "{" + " ".join("{" + value + "}" for value in values) + "}"


def run_openroad(def_path, lefs, libs, sdc_files, grid_nets, threads):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "check.tcl")
        with open(script, "w") as handle:
            handle.write(f"set lefs {tcl_list(lefs)}\nset libs {tcl_list(libs)}\n"
                         f"set def_file {{{def_path}}}\nset sdc_files {tcl_list(sdc_files)}\n"
                         f"set grid_nets {tcl_list(grid_nets)}\n")
            handle.write(OPENROAD_SCRIPT)
        try:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"openroad did not run: {error}")
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "@@ done" not in lines:
        tail = "\n".join(lines[-15:])
        raise Unreadable(f"openroad ended with {run.returncode} before its checks were done:\n{tail}")

    found = {}
    current = None
    for line in lines:
        if line.startswith("@@ sdc ") or line.startswith("@@ grid "):
            current = tuple(line[3:].split(None, 1))
            found[current] = []
        elif line in ("@@ sdc-end", "@@ grid-end"):
            current = None
        elif current:
            found[current].append(line)
    return found


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--only", default="")
    parser.add_argument("--sdc", action="append")
    args = parser.parse_args()
    only = [item for item in args.only.split(",") if item]
    unknown = [item for item in only if item not in ITEMS]
    if unknown:
        raise Unreadable(f"no check named {', '.join(unknown)} (items: {', '.join(ITEMS)})")
    report = Report(only)

    settings = read_settings(os.path.join(ROOT, "flow", "tables.tcl"))
    halo_x, halo_y = read_halo(os.path.join(ROOT, "flow", "floorplan.tcl"))
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tables = open(os.path.join(ROOT, "flow", "tables.tcl")).read()
    lefs = [os.path.join(platform, name) for name in re.findall(r"\$platform_dir/(lef/[\w.]+\.lef)", tables)]
    if len(lefs) < 2 or not all(os.path.exists(path) for path in lefs):
        raise Unreadable(f"LEF views missing under {platform}")
    lef = Lef(lefs)
    deff = read_def(args.def_file)

    # Settings against the plan
    if report.wanted("plan"):
        drift = [f"{key} {settings[key]}, plan {value}" for key, value in PLAN.items()
                 if abs(float(settings[key]) - value) > 1e-9]
        for key, value in (("die_size", PLAN_DIE), ("core_size", PLAN_CORE)):
            given = tuple(float(v) for v in settings[key].split())
            if len(given) != 2 or max(abs(a - b) for a, b in zip(given, value)) > 1e-6:
                drift.append(f"{key} {settings[key]}, plan {value[0]:.3f} {value[1]:.3f}")
        if set(settings["scan_clocks"].split()) != PLAN_CLOCKS:
            drift.append(f"scan_clocks {settings['scan_clocks']}")
        if set(settings["scan_async_inputs"].split()) != PLAN_ASYNC:
            drift.append(f"scan_async_inputs {settings['scan_async_inputs']}")
        table = settings["pin_table"]
        rows_of_table = {table[i]: (table[i + 1], table[i + 2]) for i in range(0, len(table) - 3, 4)}
        for pattern_text, (sides, span) in PLAN_SIDES.items():
            side, given_span = rows_of_table.get(pattern_text, (None, None))
            if side not in sides.split() or (span and given_span != span):
                drift.append(f"pins {pattern_text} {side} {given_span}, plan {sides} {span or ''}".rstrip())
        report.check("plan targets", not drift, summary(drift) or
                     "utilization, aspect, banks, channel, chains, clocks and pin sides as planned")

    # Header
    units = die = None
    rows = []
    tracks = {}
    for words in deff["HEADER"]:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            if words[6] != "DO" or words[10] != "STEP":
                raise Unreadable(f"cannot read row {' '.join(words)}")
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif words[0] == "TRACKS" and words[1] == "Y":
            tracks.setdefault(words[-2], (int(words[2]), int(words[4]), int(words[6])))
    if units is None or die is None or not rows:
        raise Unreadable("DEF has no units, die area or rows")
    um = 1.0 / units

    # Components
    components = {}
    for words in deff["COMPONENTS"]:
        if words[2] not in lef.sizes:
            raise Unreadable(f"{words[1]}: master {words[2]} is in no LEF")
        components[words[1]] = (words[2], placed_at(words))
    unplaced = [name for name, (_, place) in components.items() if place is None]
    if report.wanted("placed"):
        report.check("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced")
    if unplaced:
        raise Unreadable("unplaced instances, so the checks below cannot run")

    def box(name):
        master, (x, y, orient, _) = components[name]
        width, height = (round(size * units) for size in lef.sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # Boxes in database units for overlaps, in microns for the rest
    grid_boxes = {name: box(name) for name in components}
    boxes = {name: tuple(v * um for v in b) for name, b in grid_boxes.items()}
    margin = float(settings["core_margin"])
    core_x0 = die[0] * um + margin
    core_y0 = die[1] * um + margin
    core_x1 = die[2] * um - margin
    core_y1 = die[3] * um - margin
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    if report.wanted("outline"):
        die_size = ((die[2] - die[0]) * um, (die[3] - die[1]) * um)
        core_size = (core_x1 - core_x0, core_y1 - core_y0)
        held = all(abs(a - b) < 0.0005 for a, b in zip(die_size + core_size, PLAN_DIE + PLAN_CORE))
        report.check("frozen outline", held,
                     f"die {die_size[0]:.3f} x {die_size[1]:.3f} um, core {core_size[0]:.3f} x {core_size[1]:.3f} um, "
                     f"frozen die {PLAN_DIE[0]:.3f} x {PLAN_DIE[1]:.3f} um")

    if report.wanted("aspect"):
        aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
        target_aspect = float(settings["aspect_ratio"])
        report.check("aspect ratio", abs(aspect / target_aspect - 1) < 0.01,
                     f"{aspect:.3f}, target {target_aspect}")

    if report.wanted("utilization"):
        area = sum(lef.sizes[m][0] * lef.sizes[m][1] for m, _ in components.values())
        buffer = lef.sizes[settings["buffer_master"]]
        buffer_area = int(settings["layout_buffers"]) * buffer[0] * buffer[1]
        utilization = area / core_area
        planned = (area + buffer_area) / core_area
        target = float(settings["target_utilization"])
        tolerance = float(settings["utilization_margin"])
        report.check("utilization", abs(planned - target) <= tolerance,
                     f"{100 * utilization:.1f}% placed, {100 * planned:.1f}% with the {settings['layout_buffers']} "
                     f"tree and hold buffers to come, target {100 * target:.0f}% +/- {100 * tolerance:.1f}%")

    # ------------------------------------------------------------------------
    # SRAM rows
    # ------------------------------------------------------------------------

    pattern = re.compile(settings["sram_name_pattern"], re.I)
    srams = {}
    unnamed = []
    for name, (master, _) in components.items():
        if master == settings["sram_master"]:
            found = pattern.search(name)
            if found:
                srams[(int(found.group(1)), int(found.group(2)))] = name
            else:
                unnamed.append(name)
    banks = int(settings["sram_banks"])
    if report.wanted("srams"):
        complete = len(srams) == 2 * banks and all((c, b) in srams for c in (0, 1) for b in range(banks))
        report.check("SRAM count", complete and not unnamed,
                     f"{len(srams)} SRAMs, copies 0 and 1 of banks 0 to {banks - 1}"
                     + (f"; {len(unnamed)} without copy and bank, such as {unnamed[0]}" if unnamed else ""))

        # The pin edge faces the channel of the pair, and the clock pin the band.
        wrong = []
        for (copy, bank), name in sorted(srams.items()):
            master, (_, _, orient, _) = components[name]
            expected = ORIENT[settings[f"sram_orient({copy},{bank % 2})"]]
            if orient != expected:
                wrong.append(f"{name} {orient} (not {expected})")
            x0, y0, x1, y1 = boxes[name]
            signal = [transform(shape, lef.sizes[master], (x0, y0), orient)
                      for pin, layer, shape in lef.shapes[master] if lef.uses[master].get(pin, "SIGNAL") == "SIGNAL"]
            clock = [transform(shape, lef.sizes[master], (x0, y0), orient)
                     for pin, layer, shape in lef.shapes[master] if pin == "clk"]
            if not signal or not clock:
                wrong.append(f"{name} has no signal or clk pins in its LEF")
                continue
            pin_x = sum(r[0] + r[2] for r in signal) / (2 * len(signal))
            facing_east = pin_x > (x0 + x1) / 2
            if facing_east != (bank % 2 == 0):
                wrong.append(f"{name} pins face {'east' if facing_east else 'west'}, away from its channel")
            clock_y = (clock[0][1] + clock[0][3]) / 2
            if (clock_y > (y0 + y1) / 2) != (copy == 0):
                wrong.append(f"{name} clk pin away from the band")
        report.check("macro orientation", bool(srams) and not wrong,
                     summary(wrong) or "pins face the channels, clk pins face the band")

    channel = float(settings["sram_channel"])
    step = 0.05
    misplaced = []
    channels = []
    for copy in (0, 1):
        for bank in range(banks):
            if (copy, bank) not in srams:
                continue
            x0, y0, x1, y1 = boxes[srams[(copy, bank)]]
            if copy == 0 and abs(y0 - core_y0) > step:
                misplaced.append(f"A{bank} not on the south core edge")
            if copy == 1 and abs(y1 - core_y1) > step:
                misplaced.append(f"B{bank} not on the north core edge")
            if bank == 0 and abs(x0 - core_x0) > 0.001:
                misplaced.append(f"{'AB'[copy]}0 not on the west core edge")
            if bank > 0 and (copy, bank - 1) in srams:
                left = boxes[srams[(copy, bank - 1)]]
                gap = x0 - left[2]
                expected = channel if bank % 2 else 0.0
                if abs(gap - expected) > 0.001:
                    misplaced.append(f"{'AB'[copy]}{bank - 1} to {'AB'[copy]}{bank} gap {gap:.3f} um")
                if bank % 2:
                    channels.append((left[2], min(left[1], y0), x0, max(left[3], y1)))
    if report.wanted("srams"):
        report.check("macro placement", not misplaced,
                     summary(misplaced) or "rows flush with the core, pairs across channels")

    # ------------------------------------------------------------------------
    # Macro legality
    # ------------------------------------------------------------------------

    macros = [name for name, (master, _) in components.items() if lef.classes.get(master) == "BLOCK"]
    if report.wanted("macros"):
        illegal = []
        track_origin, track_count, track_step = tracks.get("M4", (0, 0, 0))
        if not track_step:
            illegal.append("no M4 tracks in the DEF")
        for name in macros:
            master, (x, y, orient, status) = components[name]
            x0, y0, x1, y1 = boxes[name]
            if status not in ("FIXED", "FIRM"):
                illegal.append(f"{name} {status}, not fixed")
            if orient not in ("N", "S", "FN", "FS"):
                illegal.append(f"{name} turned {orient}")
            if x0 < core_x0 - 0.001 or y0 < core_y0 - 0.001 or x1 > core_x1 + 0.001 or y1 > core_y1 + 0.001:
                illegal.append(f"{name} outside the core")
            off_track = set()
            for pin, layer, shape in lef.shapes[master]:
                if layer != "M4" or lef.uses[master].get(pin, "SIGNAL") != "SIGNAL":
                    continue
                px0, py0, px1, py1 = transform(shape, lef.sizes[master], (x0, y0), orient)
                centre = round((py0 + py1) / 2 * units)
                if track_step and (centre - track_origin) % track_step:
                    off_track.add(pin)
            if off_track:
                illegal.append(f"{name} has {len(off_track)} M4 pins off the tracks, such as {sorted(off_track)[0]}")

        # Overlaps and halos, with cells sorted by their west edge
        others = sorted((b[0], b[2], b[1], b[3], n) for n, b in grid_boxes.items())
        reach_x, reach_y = round(halo_x * units), round(halo_y * units)
        crowded = []
        for name in macros:
            x0, y0, x1, y1 = grid_boxes[name]
            for ox0, ox1, oy0, oy1, other in others:
                if ox0 >= x1 + reach_x:
                    break
                if other == name or ox1 <= x0 - reach_x or oy1 <= y0 - reach_y or oy0 >= y1 + reach_y:
                    continue
                if ox0 < x1 and ox1 > x0 and oy0 < y1 and oy1 > y0:
                    illegal.append(f"{name} overlaps {other}")
                elif other not in macros:
                    crowded.append(other)
        if crowded:
            illegal.append(f"{len(crowded)} cells inside the {halo_x} x {halo_y} um halos, such as {crowded[0]}")
        report.check("macro legality", bool(macros) and not illegal,
                     summary(illegal) or f"{len(macros)} macros fixed in the core, pins on M4 tracks, "
                                         f"no overlap, halos of {halo_x} x {halo_y} um clear")

    # ------------------------------------------------------------------------
    # Channel keep-outs
    # ------------------------------------------------------------------------

    if report.wanted("keepouts"):
        blockages = []
        for words in deff["BLOCKAGES"]:
            if "PLACEMENT" in words and "RECT" in words:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                blockages.append(tuple(n * um for n in numbers[:4]))
        uncovered = [c for c in channels
                     if not any(b[0] <= c[0] + 0.001 and b[1] <= c[1] + 0.001 and b[2] >= c[2] - 0.001
                                and b[3] >= c[3] - 0.001 for b in blockages)]
        intruders = [name for name, (x0, y0, x1, y1) in boxes.items() if name not in macros
                     and any(x0 < c[2] and x1 > c[0] and y0 < c[3] and y1 > c[1] for c in channels)]
        row_in_channel = [r for r in rows for c in channels
                          if r[0] * um < c[2] and r[2] * um > c[0] and c[1] <= r[1] * um < c[3]]
        report.check("channel keep-outs", len(channels) == banks and not uncovered and not intruders
                     and not row_in_channel,
                     f"{len(channels)} channels, {len(uncovered)} without a blockage, "
                     f"{len(intruders)} cells and {len(row_in_channel)} rows inside")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    pins = {}
    pin_layers = {}
    port_directions = {}
    supply_ports = {}
    for words in deff["PINS"]:
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if "DIRECTION" in words:
            port_directions[name] = words[words.index("DIRECTION") + 1]
        if use in ("POWER", "GROUND") or "SPECIAL" in words:
            supply_ports[name] = use
            continue
        pins[name] = placed_at(words)
        pin_layers[name] = words[words.index("LAYER") + 1] if "LAYER" in words else None

    if report.wanted("pins"):
        a_rows = [boxes[srams[(0, b)]] for b in range(banks) if (0, b) in srams]
        b_rows = [boxes[srams[(1, b)]] for b in range(banks) if (1, b) in srams]
        band_lo = max(b[3] for b in a_rows) if a_rows else 0
        band_hi = min(b[1] for b in b_rows) if b_rows else 0
        east_lo = max(boxes[n][2] for n in srams.values()) if srams else 0
        die_x, die_y = die[2] * um, die[3] * um
        table = settings["pin_table"]
        wrong = []
        if not table or len(table) % 4:
            wrong.append("pin_table does not hold pattern, side, span and size")
        for i in range(0, len(table) - len(table) % 4, 4):
            pattern_text, side, span, size = table[i], table[i + 1], table[i + 2], float(table[i + 3])
            names = [n for n in pins if re.fullmatch(re.escape(pattern_text).replace(r"\*", ".*"), n)]
            if not names:
                wrong.append(f"no port matches {pattern_text}")
            for name in names:
                if pins[name] is None:
                    wrong.append(f"{name} unplaced")
                    continue
                x, y = pins[name][0] * um, pins[name][1] * um
                along = y if side in ("west", "east") else x
                on_edge = {"west": x < 0.5, "east": x > die_x - 0.5,
                           "south": y < 0.5, "north": y > die_y - 0.5}[side]
                low, high = {"band": (band_lo, band_hi), "east": (east_lo, die_x),
                             "middle": (die_y / 2 - size / 2, die_y / 2 + size / 2),
                             "corner": (margin, margin + size),
                             "all": (0, die_y if side in ("west", "east") else die_x)}[span]
                if not on_edge or not low - 0.1 <= along <= high + 0.1:
                    wrong.append(f"{name} at ({x:.2f}, {y:.2f}), not {side} {span}")
        report.check("pin sides", not wrong, summary(wrong) or f"{len(pins)} ports on their edges")

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------

    def level(layer):
        found = re.fullmatch(r"M(\d+)", layer or "")
        return int(found.group(1)) if found else 99

    nets = {}
    routed_high = []
    for words in deff["NETS"]:
        members = []
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            members.append((words[i + 1], words[i + 2]))
            i += 4
        nets[words[1]] = members
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words) and level(words[j + 1]) > 7:
                routed_high.append(words[1])
                break

    if report.wanted("layers"):
        signal_top = settings["signal_layers"].split("-")[-1]
        clock_top = settings["clock_layers"].split("-")[-1]
        bad = [f"signal layers end at {signal_top}"] if level(signal_top) > 7 else []
        bad += [f"clock layers end at {clock_top}"] if level(clock_top) > 7 else []
        bad += [f"supply layers {settings['supply_layers']}"] if settings["supply_layers"] != "M8 M9" else []
        bad += [f"pin {n} on {l}" for n, l in pin_layers.items() if level(l) > 7]
        bad += [f"net {n} routed above M7" for n in routed_high]
        for words in deff["SPECIALNETS"]:
            layers = {words[j + 1] for j, w in enumerate(words) if w in ("ROUTED", "NEW", "FIXED") and j + 1 < len(words)}
            if words[1] not in supply_ports and any(level(l) > 7 for l in layers):
                bad.append(f"special net {words[1]} on {sorted(layers)}")
        report.check("routing layers", not bad, summary(bad) or
                     f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, M8 and M9 supply only")

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------

    if report.wanted("supply"):
        wildcard = defaultdict(set)
        explicit = set()
        supply_nets = {}
        for words in deff["SPECIALNETS"]:
            use = words[words.index("USE") + 1] if "USE" in words else None
            if use not in ("POWER", "GROUND"):
                continue
            supply_nets[words[1]] = use
            i = 2
            while i + 3 < len(words) and words[i] == "(":
                if words[i + 1] == "*":
                    wildcard[words[i + 2]].add(words[1])
                elif words[i + 1] != "PIN":
                    explicit.add((words[i + 1], words[i + 2]))
                i += 4
        loose = []
        for name, (master, _) in components.items():
            for pin, use in lef.uses[master].items():
                if use in ("POWER", "GROUND") and (name, pin) not in explicit \
                        and not any(supply_nets[net] == use for net in wildcard.get(pin, ())):
                    loose.append(f"{name}/{pin}")
        problems = []
        for use in ("POWER", "GROUND"):
            named = [net for net, kind in supply_nets.items() if kind == use]
            if not named:
                problems.append(f"no {use.lower()} net")
            for net in named:
                if supply_ports.get(net) != use:
                    problems.append(f"{net} has no {use.lower()} port")
        if loose:
            problems.append(f"{len(loose)} supply pins on no supply net, such as {loose[0]}")
        report.check("supply pins", not problems,
                     summary(problems) or f"every supply pin on {' or '.join(sorted(supply_nets))}, each with its port")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    if report.wanted("scan"):
        pin_net = {}
        for name, members in nets.items():
            for member in members:
                pin_net[member] = name
        directions = lef.directions

        def driver(net):
            for comp, pin in nets.get(net, []):
                if comp == "PIN":
                    if port_directions.get(pin) == "INPUT":
                        return ("PIN", pin)
                elif directions[components[comp][0]].get(pin) == "OUTPUT":
                    return (comp, pin)
            return None

        def signal_inputs(comp):
            master = components[comp][0]
            return [p for p, d in directions[master].items()
                    if d == "INPUT" and lef.uses[master].get(p) not in ("POWER", "GROUND")]

        def single_input(comp):
            inputs = signal_inputs(comp)
            return inputs[0] if len(inputs) == 1 else ("CLK" if "CLK" in inputs else None)

        def is_flop(comp):
            return re.match(r"SDF[HL]x", components[comp][0]) is not None

        def clock_root(flop):
            net = pin_net.get((flop, "CLK"))
            for _ in range(64):
                source = driver(net)
                if source is None:
                    return None
                if source[0] == "PIN":
                    return source[1]
                through = single_input(source[0])
                if through is None:
                    return None
                net = pin_net.get((source[0], through))
            return None

        def data_source(flop):
            net = pin_net.get((flop, "D"))
            for _ in range(8):
                source = driver(net)
                if source is None:
                    return None
                if source[0] == "PIN" or is_flop(source[0]):
                    return source[0] if source[0] != "PIN" else source[1]
                through = single_input(source[0])
                if through is None:
                    return None
                net = pin_net.get((source[0], through))
            return None

        def loads(net):
            return [(c, p) for c, p in nets.get(net, [])
                    if c == "PIN" or directions[components[c][0]].get(p) == "INPUT"]

        def follow(net):
            """Next scan input or scan_out port behind a net, through buffers
            and inverters, searched over every branch since QN also feeds the
            logic."""
            frontier = [net]
            for _ in range(16):
                following = []
                for current in frontier:
                    for comp, pin in loads(current):
                        if (comp == "PIN" and pin.startswith("scan_out")) or \
                                (comp != "PIN" and pin == "SI" and is_flop(comp)):
                            return (comp, pin)
                        if comp != "PIN" and not is_flop(comp) and single_input(comp) == pin:
                            outputs = [p for p, d in directions[components[comp][0]].items() if d == "OUTPUT"]
                            if len(outputs) == 1 and (comp, outputs[0]) in pin_net:
                                following.append(pin_net[(comp, outputs[0])])
                if not following:
                    return None
                frontier = following
            return None

        # The spare flops are tied off and kept off the chains for a later
        # metal-only change.
        flops = [name for name in components if is_flop(name) and not re.match(r"spare_g\d+_sdff_\d+$", name)]
        plain = [name for name, (master, _) in components.items() if re.match(r"(DFF|ASYNC_DFF)", master)]
        domain = {flop: clock_root(flop) for flop in flops}
        clocks = settings["scan_clocks"].split()
        async_inputs = settings["scan_async_inputs"].split()

        # First stages of synchronizers: D from an asynchronous port or from a
        # flop of the other clock
        first_stages = set()
        for flop in flops:
            source = data_source(flop)
            if source in async_inputs or (source in domain and domain[source] != domain[flop]):
                first_stages.add(flop)
        fed = {data_source(flop) for flop in first_stages}

        chain_count = int(settings["scan_chains"])
        problems = []
        if any(port not in fed for port in async_inputs):
            problems.append(f"no synchronizer found behind {', '.join(p for p in async_inputs if p not in fed)}")
        unclocked = [flop for flop in flops if domain[flop] not in clocks]
        if unclocked:
            problems.append(f"{len(unclocked)} flops on no clock of {clocks}, such as {unclocked[0]}")
        chained = set()
        lengths = []
        for chain in range(chain_count):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            position = follow(net) if net else None
            members = []
            while position and position[0] != "PIN":
                flop = position[0]
                if flop in chained or flop in members:
                    problems.append(f"chain {chain} loops at {flop}")
                    break
                members.append(flop)
                position = follow(pin_net.get((flop, "QN")))
            if position != ("PIN", f"scan_out[{chain}]"):
                problems.append(f"chain {chain} does not reach scan_out[{chain}]")
            chained.update(members)
            lengths.append(len(members))
            chain_clocks = {domain[f] for f in members}
            if len(chain_clocks) != 1 or None in chain_clocks:
                problems.append(f"chain {chain} mixes clocks {sorted(str(c) for c in chain_clocks)}")
            if members and members[-1] in first_stages:
                problems.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        extra = [port for port in pins if re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
                 and int(re.search(r"\d+", port).group()) >= chain_count]
        if extra:
            problems.append(f"ports beyond {chain_count} chains, such as {extra[0]}")
        missing = len(flops) - len(chained)
        if missing:
            problems.append(f"{missing} scan flops on no chain")
        if plain:
            problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
        report.check("scan chains", bool(flops) and not problems, summary(problems) or
                     f"{chain_count} chains of {min(lengths)} to {max(lengths)} over {len(flops)} flops, "
                     f"each in one clock domain, none ending on one of {len(first_stages)} synchronizer first stages")

    # ------------------------------------------------------------------------
    # Constraints and grid in openroad
    # ------------------------------------------------------------------------

    sdc_files = args.sdc or [os.path.join(ROOT, "constraints", name)
                             for name in ("scca_func.sdc", "scca_shift.sdc")]
    grid_nets = sorted(supply_ports)
    want_sdc = report.wanted("constraints")
    want_grid = report.wanted("grid")
    if want_sdc or want_grid:
        libraries = []
        names = re.findall(r"(\w+_\$\{vt\}VT_SS_nldm_\d+\.lib(?:\.gz)?)", tables)
        for vt in ("R", "L", "SL"):
            libraries += [os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + n.replace("${vt}", vt))
                          for n in names]
        libraries.append(os.path.join(platform, "lib", "NLDM", settings["sram_master"] + ".lib"))
        if len(names) < 5 or not all(os.path.exists(path) for path in libraries):
            raise Unreadable("slow-corner Liberty files missing")
        missing = [path for path in sdc_files if not os.path.exists(path)]
        if missing:
            raise Unreadable(f"no SDC file {missing[0]}")
        found = run_openroad(os.path.abspath(args.def_file), lefs, libraries,
                             sdc_files if want_sdc else [], grid_nets if want_grid else [],
                             int(os.environ.get("THREADS", "4")))

        if want_sdc:
            bad = []
            for sdc in sdc_files:
                lines = found.get(("sdc", sdc))
                if lines is None:
                    bad.append(f"{os.path.basename(sdc)} was not read")
                    continue
                bad += [f"{os.path.basename(sdc)}: {line.strip()}" for line in lines
                        if re.search(r"WARNING|ERROR|Error|@@ sdc-error", line)]
            report.check("constraints", not bad, summary(bad, 4) or
                         f"{', '.join(os.path.basename(s) for s in sdc_files)} read on the placed design, "
                         f"every object found")
        if want_grid:
            bad = []
            for net in grid_nets:
                lines = found.get(("grid", net))
                if lines is None:
                    bad.append(f"{net} was not checked")
                    continue
                if not any("PSM-0040" in line for line in lines):
                    bad.append(f"{net} not reported connected")
                bad += [f"{net}: {line.strip()}" for line in lines if re.search(r"WARNING|ERROR|Error|@@ grid-error", line)]
            report.check("supply grid", bool(grid_nets) and not bad, summary(bad, 4) or
                         f"{' and '.join(grid_nets)} each in one piece with every instance and its port on it")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print(f"MISS  cannot check: {error}")
        sys.exit(1)
