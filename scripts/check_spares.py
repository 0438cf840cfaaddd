#!/usr/bin/env python3
# ==============================================================================
# check_spares.py          Spare cells: counts, spread, ties and open outputs
# ==============================================================================
"""Usage: check_spares.py DEF --lef LEF... [--step UM]

Reads the DEF text and the cell and SRAM LEF views. Exits 1 on any miss and
on anything that cannot be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

# Spare design of the Pademelon-SCCA specification, Section 9.8
SPARE_GROUPS = 88
SPARE_KINDS = {
    "inv":   ("INVx2_ASAP7_75t_L",   2),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2":  ("NOR2x1_ASAP7_75t_L",  2),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "oai22": ("OAI22x1_ASAP7_75t_L", 1),
    "xor2":  ("XOR2x1_ASAP7_75t_L",  1),
    "xnor2": ("XNOR2x1_ASAP7_75t_L", 1),
    "buf":   ("BUFx8_ASAP7_75t_L",   1),
    "sdff":  ("SDFHx1_ASAP7_75t_L",  2),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
SPARE_TIE = "TIELOx1_ASAP7_75t_L"
SPARE_REACH = 30.0

SPARE_NAME = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NAME = re.compile(r"spare_g(\d+)_tie$")
TIE_CELL = re.compile(r"TIE(HI|LO)x\w+$")
SECTIONS = ("COMPONENTS", "NETS", "BLOCKAGES")
OTHER_SECTIONS = ("PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "GROUPS", "REGIONS",
                  "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES")
SWAPPED = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.sites = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for path in paths:
            self.read(path)
        if not self.sizes or not self.sites:
            raise Unreadable("no cell sizes or sites in the LEF files")

    def read(self, path):
        macro = pin = site = None
        direction = use = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SITE" and macro is None:
                site = words[1]
            elif key == "MACRO":
                macro, pin = words[1], None
            elif key == "SIZE" and site and macro is None:
                self.sites[site] = (float(words[1]), float(words[3]))
            elif macro is None:
                if key == "END" and words[1:2] == [site]:
                    site = None
            elif key == "CLASS" and pin is None:
                self.classes[macro] = words[1]
            elif key == "SIZE" and pin is None:
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif key == "DIRECTION" and pin:
                direction = words[1]
            elif key == "USE" and pin:
                use = words[1]
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            self.inputs[macro].append(pin)
                        elif direction == "OUTPUT":
                            self.outputs[macro].append(pin)
                    pin = None
                elif words[1] == macro:
                    macro = pin = None


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def connections(words):
    """(instance, pin) pairs ahead of the first option of a net"""
    pairs = []
    i = 2
    while i < len(words) and words[i] == "(":
        if i + 3 >= len(words) or words[i + 3] != ")":
            raise Unreadable(f"cannot read the pins of net {words[1]}")
        pairs.append((words[i + 1], words[i + 2]))
        i += 4
    if i < len(words):
        raise Unreadable(f"cannot read net {words[1]} at '{words[i]}'")
    return pairs


def read_def(path):
    """Header statements, components, blockages, and the nets that reach a
    spare, each as its pins. Section counts must agree with their headers."""
    header = []
    components = {}
    blockages = []
    nets = {}
    counted = Counter()
    declared = {}
    section = None
    statement = []
    inside = in_pins = ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            closed = line.rstrip().endswith(";")
            if section == "NETS" and inside and not in_pins:
                # Routing is skipped unread, up to the end of the statement.
                inside = not closed
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in OTHER_SECTIONS or words[0] in SECTIONS:
                    section = words[0]
                    if section in SECTIONS:
                        declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                else:
                    header.append(words)
                continue
            if words[:2] == ["END", section]:
                if inside:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                if section in SECTIONS and counted[section] != declared[section]:
                    raise Unreadable(f"{path}: {section} holds {counted[section]} statements, "
                                     f"its header says {declared[section]}")
                section = None
                continue
            if section not in SECTIONS:
                continue
            if not inside:
                if words[0] != "-":
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()[:60]}' in {section}")
                counted[section] += 1
                inside = in_pins = True
                statement = []
            if section == "NETS":
                ends = [i for i, word in enumerate(words) if word in ("+", ";")]
                statement.extend(words[:ends[0]] if ends else words)
                if ends or closed:
                    in_pins = False
                    inside = not closed
                    pairs = connections(statement)
                    if any(name.startswith("spare_g") for name, _ in pairs):
                        nets[statement[1]] = pairs
                continue
            statement.extend(words)
            if not closed:
                continue
            inside = False
            if section == "COMPONENTS":
                components[statement[1]] = (statement[2], placement(statement))
            elif "PLACEMENT" in statement and "RECT" in statement \
                    and "SOFT" not in statement and "PARTIAL" not in statement:
                numbers = [int(w) for w in statement if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}:{number}: cannot read blockage {' '.join(statement)}")
                blockages.append(numbers)
    if section or not ended:
        raise Unreadable(f"{path}: ends before END DESIGN")
    missing = [name for name in ("COMPONENTS", "NETS") if name not in declared]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return header, components, blockages, nets


def placement(words):
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            i = words.index(key)
            if words[i + 1] != "(" or words[i + 4] != ")":
                raise Unreadable(f"cannot read the place of {words[1]}")
            return int(words[i + 2]), int(words[i + 3]), words[i + 5]
    return None


def box(lef, master, place, units):
    """Placed outline in um. A turned cell swaps its width and height."""
    width, height = lef.sizes[master]
    x, y, orient = place
    if orient in SWAPPED:
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


# ------------------------------------------------------------------------------
# Standard-cell area
# ------------------------------------------------------------------------------

def row_rectangles(header, lef, units):
    """Rows merged into rectangles, those of equal extent that abut in y"""
    spans = defaultdict(list)
    for words in header:
        if words[0] != "ROW":
            continue
        if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise Unreadable(f"cannot read row {' '.join(words)}")
        if words[2] not in lef.sites:
            raise Unreadable(f"row {words[1]} on site {words[2]}, which no LEF defines")
        site_width, site_height = lef.sites[words[2]]
        x, y = int(words[3]) / units, int(words[4]) / units
        across, up = int(words[7]), int(words[9])
        step_x, step_y = int(words[11]) / units, int(words[12]) / units if len(words) > 12 else 0.0
        if up == 1:
            x1 = x + (across - 1) * step_x + site_width
            spans[(round(x, 4), round(x1, 4))].append((y, y + site_height))
        else:
            for k in range(up):
                spans[(round(x, 4), round(x + site_width, 4))].append((y + k * step_y, y + k * step_y + site_height))
    rectangles = []
    for (x0, x1), ranges in spans.items():
        ranges.sort()
        low, high = ranges[0]
        for y0, y1 in ranges[1:]:
            if y0 <= high + 1e-6:
                high = max(high, y1)
            else:
                rectangles.append((x0, low, x1, high))
                low, high = y0, y1
        rectangles.append((x0, low, x1, high))
    if not rectangles:
        raise Unreadable("DEF has no rows")
    return rectangles


def sample_points(rectangles, holes, step):
    """Grid of at most step um in each rectangle, edges included, less the
    points strictly inside a hole"""
    points = []
    for x0, y0, x1, y1 in rectangles:
        xs = np.linspace(x0, x1, int(np.ceil((x1 - x0) / step)) + 1)
        ys = np.linspace(y0, y1, int(np.ceil((y1 - y0) / step)) + 1)
        grid = np.stack(np.meshgrid(xs, ys), axis=-1).reshape(-1, 2)
        keep = np.ones(len(grid), bool)
        for hx0, hy0, hx1, hy1 in holes:
            keep &= ~((grid[:, 0] > hx0) & (grid[:, 0] < hx1) & (grid[:, 1] > hy0) & (grid[:, 1] < hy1))
        points.append(grid[keep])
    return np.concatenate(points)


def farthest(points, centres, chunk=20000):
    """Largest Manhattan distance from a point to its nearest centre, and the point"""
    nearest = np.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk, None, :]
        nearest[start:start + chunk] = np.abs(block - centres[None, :, :]).sum(axis=2).min(axis=1)
    worst = int(np.argmax(nearest))
    return nearest[worst], points[worst]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'MISS'}  {name:<12} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def summary(problems, limit=6):
    return "; ".join(problems[:limit]) + (f" (and {len(problems) - limit} more)" if len(problems) > limit else "")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--step", type=float, default=0.5)
    args = parser.parse_args()
    if not 0 < args.step <= 1.0:
        raise Unreadable(f"a grid of {args.step} um is not 1 um or finer")

    lef = Lef(args.lef)
    header, components, blockages, nets = read_def(args.def_file)
    units = next((int(w[3]) for w in header if w[:3] == ["UNITS", "DISTANCE", "MICRONS"]), None)
    if units is None or not any(w[0] == "DIEAREA" for w in header):
        raise Unreadable("DEF has no units or die area")
    report = Report()

    # Spares by kind
    spares = {}
    ties = {}
    unknown = []
    for name, (master, place) in components.items():
        found = SPARE_NAME.match(name)
        if found and found.group(2) in SPARE_KINDS:
            spares[name] = (int(found.group(1)), found.group(2), master, place)
        elif found:
            unknown.append(name)
        found = TIE_NAME.match(name)
        if found:
            ties[int(found.group(1))] = (name, master, place)
    for name, (master, place) in components.items():
        if master not in lef.sizes:
            raise Unreadable(f"{name}: master {master} is in no LEF")
    missing_masters = [m for m, _ in SPARE_KINDS.values() if m not in lef.sizes]
    if missing_masters:
        raise Unreadable(f"no LEF view of {', '.join(missing_masters)}")

    # Centres of the placed spares, in um
    centres = defaultdict(list)
    counts = Counter()
    wrong_cell = []
    unplaced = []
    for name, (group, kind, master, place) in sorted(spares.items()):
        counts[kind] += 1
        if master != SPARE_KINDS[kind][0]:
            wrong_cell.append(f"{name} is {master}")
        if place is None:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = box(lef, master, place, units)
        centres[kind].append(((x0 + x1) / 2, (y0 + y1) / 2))

    # Standard-cell area: rows less SRAMs and hard blockages
    holes = [box(lef, master, place, units) for name, (master, place) in components.items()
             if lef.classes.get(master) == "BLOCK" and place is not None]
    holes += [tuple(n / units for n in (min(b[0], b[2]), min(b[1], b[3]), max(b[0], b[2]), max(b[1], b[3])))
              for b in blockages]
    points = sample_points(row_rectangles(header, lef, units), holes, args.step)
    if not len(points):
        raise Unreadable("the rows leave no standard-cell area")

    # Table
    reach = {}
    print(f"  {'kind':<7} {'cell':<22} {'count':>6} {'stated':>7} {'worst um':>9}  at (x, y) um")
    for kind, (master, per_group) in SPARE_KINDS.items():
        if centres[kind]:
            distance, (px, py) = farthest(points, np.array(centres[kind]))
            reach[kind] = (distance, px, py)
            where = f"{distance:>9.2f}  ({px:.2f}, {py:.2f})"
        else:
            where = f"{'none':>9}"
        print(f"  {kind:<7} {master:<22} {counts[kind]:>6} {per_group * SPARE_GROUPS:>7} {where}")
    print(f"  {'tie':<7} {SPARE_TIE:<22} {len(ties):>6} {SPARE_GROUPS:>7}")
    print(f"  area of {len(points)} points on a grid of {args.step:g} um over rows less "
          f"{len(holes)} SRAMs and blockages; distances to cell centres")

    # Counts
    problems = [f"{kind} {counts[kind]} of {per_group * SPARE_GROUPS}"
                for kind, (_, per_group) in SPARE_KINDS.items() if counts[kind] < per_group * SPARE_GROUPS]
    if len(ties) < SPARE_GROUPS:
        problems.append(f"tie sources {len(ties)} of {SPARE_GROUPS}")
    problems += [f"spare_g{group:02d}_tie is {master}" for group, (_, master, _) in ties.items()
                 if master != SPARE_TIE]
    problems += wrong_cell
    if unplaced:
        problems.append(f"{len(unplaced)} unplaced, such as {unplaced[0]}")
    stated = sum(n for _, n in SPARE_KINDS.values()) * SPARE_GROUPS
    report.check("counts", not problems, summary(problems) or
                 f"{len(spares)} spares (stated {stated}) and {len(ties)} tie sources, each kind in its cell"
                 + (f"; {len(unknown)} of no stated kind, such as {unknown[0]}" if unknown else ""))

    # Groups
    members = defaultdict(Counter)
    for group, kind, _, _ in spares.values():
        members[group][kind] += 1
    short = []
    for group in range(SPARE_GROUPS):
        lacking = sum(max(0, n - members[group][kind]) for kind, (_, n) in SPARE_KINDS.items())
        if lacking or group not in ties:
            short.append(f"g{group:02d} lacks {lacking} spares" + ("" if group in ties else " and its tie"))
    extra = sorted(g for g in set(members) | set(ties) if g >= SPARE_GROUPS)
    report.check("groups", not short, summary(short) or
                 f"g00 to g{SPARE_GROUPS - 1:02d} each hold every kind and a tie source"
                 + (f"; {len(extra)} groups more, g{extra[0]:02d} to g{extra[-1]:02d}" if extra else ""))

    # Spread
    far = [f"{kind} {reach[kind][0]:.2f} um at ({reach[kind][1]:.2f}, {reach[kind][2]:.2f})"
           for kind in SPARE_KINDS if kind in reach and reach[kind][0] > SPARE_REACH]
    far += [f"no {kind} placed" for kind in SPARE_KINDS if kind not in reach]
    if reach:
        worst = max(reach, key=lambda kind: reach[kind][0])
        detail = (f"every kind within {SPARE_REACH:g} um of the standard-cell area, "
                  f"worst {worst} {reach[worst][0]:.2f} um at ({reach[worst][1]:.2f}, {reach[worst][2]:.2f})")
    else:
        detail = ""
    report.check("spread", not far, summary(far) or detail)

    # Inputs on tie nets
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    masters = {name: master for name, (master, _) in components.items()}

    def drivers(net):
        found = []
        for name, pin in nets[net]:
            if name == "PIN":
                found.append(("PIN", pin))
            elif name in masters and pin in lef.outputs[masters[name]]:
                found.append((name, pin))
        return found

    untied = []
    inputs = own = 0
    for name, (group, kind, master, _) in sorted(spares.items()):
        for pin in lef.inputs[master]:
            inputs += 1
            net = pin_net.get((name, pin))
            if net is None:
                untied.append(f"{name}/{pin} on no net")
                continue
            sources = drivers(net)
            if not sources or any(n == "PIN" or not TIE_CELL.match(masters[n]) for n, _ in sources):
                given = ", ".join(f"{n}/{p}" for n, p in sources) or "nothing"
                untied.append(f"{name}/{pin} on {net}, driven by {given}")
            elif net == f"spare_g{group:02d}_tie_lo":
                own += 1
    if not spares:
        untied.append("no spares")
    report.check("inputs", not untied, summary(untied, 4) or
                 f"{inputs} spare inputs on nets driven by tie cells alone, {own} on their group's tie net")

    # Open outputs
    loaded = []
    outputs = 0
    for name, (_, _, master, _) in sorted(spares.items()):
        for pin in lef.outputs[master]:
            outputs += 1
            net = pin_net.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                others = [f"{n}/{p}" for n, p in nets[net] if (n, p) != (name, pin)]
                loaded.append(f"{name}/{pin} on {net} with {others[0]}"
                              + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
    if not spares:
        loaded.append("no spares")
    report.check("outputs", not loaded, summary(loaded, 4) or
                 f"{outputs} spare outputs open")

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
        print(f"MISS  cannot check: {error}")
        sys.exit(1)
