#!/usr/bin/env python3
# ==============================================================================
# report_groups.py          Where placement puts lanes, bank slices and ports
# ==============================================================================
"""Usage: report_groups.py PLACED.def

Reads the registers of each lane, bank slice and port group from a placed
DEF by instance name, and prints their count, centre and the box that holds
the middle 80% of them, in um from the core's southwest corner, beside the
x span of the banks that the group serves. Combinational cells carry no
module name after flat synthesis, so registers stand for their group.
Exits 1 when a group is empty or the DEF cannot be read.
"""

import re
import statistics
import sys

CORE_MARGIN = 2.16
SRAM_WIDTH = 16.72
BANK_OFFSETS = [0.00, 26.72, 43.44, 70.16, 86.88, 113.60, 130.32, 157.04,
                173.76, 200.48, 217.20, 243.92]
LANE_BANKS = [[0], [0], [0, 1], [1], [1, 2], [2], [3], [3, 4], [4, 5], [5], [6],
              [6, 7], [7, 8], [8], [9], [9, 10], [10, 11], [11]]

GROUPS = [(f"lane {lane}", rf"^g_lane\[{lane}\]\.", LANE_BANKS[lane]) for lane in range(18)]
GROUPS += [(f"bank slice {bank}", rf"^u_bank_ctrl\.g_bank\[{bank}\]\.", [bank]) for bank in range(12)]
GROUPS += [
    ("tone port", r"^u_tone_in\.port_", None),
    ("flag port", r"^u_decision\.flag_(data|valid|obss|reuse)", None),
]


def read_def(path):
    units = None
    die = None
    cells = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                die = (max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                if "(" not in words:
                    continue
                at = words.index("(")
                name = words[1].replace("\\", "")
                cells[name] = (int(words[at + 1]), int(words[at + 2]))
    if units is None or die is None or not cells:
        raise ValueError(f"{path}: no units, die area or components")
    return units, die, cells


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    try:
        units, die, cells = read_def(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"report_groups: cannot read: {error}")
        return 1

    def core_um(value):
        return value / units - CORE_MARGIN

    print(f"{'Group':<14} {'Regs':>5} {'Centre x':>9} {'Centre y':>9} {'x 10-90%':>15} "
          f"{'y 10-90%':>15} {'Banks x':>15} {'Off':>6}")
    empty = []
    for label, pattern, banks in GROUPS:
        regex = re.compile(pattern)
        points = [(core_um(x), core_um(y)) for name, (x, y) in cells.items() if regex.search(name)]
        if not points:
            empty.append(label)
            continue
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        centre_x, centre_y = statistics.mean(xs), statistics.mean(ys)
        span = off = ""
        if banks:
            west = BANK_OFFSETS[min(banks)]
            east = BANK_OFFSETS[max(banks)] + SRAM_WIDTH
            span = f"{west:.1f}-{east:.1f}"
            off = f"{max(west - centre_x, centre_x - east, 0.0):.1f}"
        print(f"{label:<14} {len(points):>5} {centre_x:>9.1f} {centre_y:>9.1f} "
              f"{xs[low]:>7.1f}-{xs[high]:<7.1f} {ys[low]:>7.1f}-{ys[high]:<7.1f} {span:>15} {off:>6}")
    if empty:
        print(f"report_groups: no registers for {', '.join(empty)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
