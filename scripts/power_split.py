#!/usr/bin/env python3
# ==============================================================================
# power_split.py          Workload power by SRAM, clock, registers and logic
# ==============================================================================
"""Usage: power_split.py INSTANCES.tsv [--macro-mw MW]

Reads the per-instance power table of the sign-off power check (instance,
cell, internal, switching, leakage and total power in W) and sums it into
SRAMs, the clock network (tree buffers, clock gates and SRAM clock buffers),
registers and the remaining logic. --macro-mw adds the specification's
allowance to each SRAM, as the sign-off command does. Exits 1 on a table
that cannot be read or that holds no SRAM or register.
"""

import argparse
import csv
import re
import sys

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock_|\w+_delay_)")
REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLASSES = ("SRAM arrays", "SRAM allowance", "Clock network", "Registers", "Logic")


def classify(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM arrays"
    if cell.startswith("ICG") or CLOCK_NAMES.match(instance):
        return "Clock network"
    if REGISTER_CELLS.match(cell):
        return "Registers"
    return "Logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table")
    parser.add_argument("--macro-mw", type=float, default=0.0)
    args = parser.parse_args()

    sums = dict.fromkeys(CLASSES, 0.0)
    counts = dict.fromkeys(CLASSES, 0)
    try:
        with open(args.table, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            for row in rows:
                group = classify(row["instance"], row["cell"])
                sums[group] += 1e3 * float(row["total_w"])
                counts[group] += 1
    except (OSError, KeyError, ValueError) as error:
        print(f"power_split: cannot read {args.table}: {error}")
        return 1
    if counts["SRAM arrays"] == 0 or counts["Registers"] == 0:
        print(f"power_split: {args.table} holds no SRAM or no register")
        return 1
    counts["SRAM allowance"] = counts["SRAM arrays"]
    sums["SRAM allowance"] = args.macro_mw * counts["SRAM arrays"]

    total = sum(sums.values())
    print(f"{'Part':<16} {'Instances':>10} {'Power mW':>10} {'Share':>7}")
    for group in CLASSES:
        print(f"{group:<16} {counts[group]:>10} {sums[group]:>10.2f} {100 * sums[group] / total:>6.1f}%")
    print(f"{'Total':<16} {sum(counts[g] for g in CLASSES if g != 'SRAM allowance'):>10} {total:>10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
