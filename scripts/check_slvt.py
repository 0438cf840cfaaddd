#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py          SLVT share of the standard cells
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0

# Fill, tap and decap cells hold no logic and are added by the layout to fill
# rows, so they would dilute the share as the die grows. They are excluded,
# whatever their flavour.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
SRAM          = re.compile(r"^fakeram_\w+$")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic",
                    "supply0", "supply1", "tri", "parameter", "localparam", "always",
                    "initial", "function", "task", "if", "else", "case", "for"}


class ReadError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ReadError(str(error))


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def masters_from_def(path):
    masters = Counter()
    declared = None
    inside = False
    ended = False
    with open_text(path) as text:
        for line in text:
            if re.match(r"^\s*END\s+DESIGN", line):
                ended = True
            elif inside:
                if re.match(r"^\s*END\s+COMPONENTS", line):
                    inside = False
                    continue
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(2)] += 1
            elif declared is None:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
    if declared is None:
        raise ReadError("no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ReadError(f"COMPONENTS declares {declared} and lists {sum(masters.values())}")
    if not ended:
        raise ReadError("no END DESIGN, the file is cut short")
    return masters


def masters_from_verilog(path):
    masters = Counter()
    modules = []
    ended = False
    with open_text(path) as text:
        for line in text:
            line = line.split("//")[0]
            if re.match(r"^\s*endmodule\b", line):
                ended = True
            module = re.match(r"^\s*module\s+(\w+)", line)
            if module:
                modules.append(module.group(1))
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters[match.group(1)] += 1
    if not modules:
        raise ReadError("no module")
    if not ended:
        raise ReadError("no endmodule, the file is cut short")
    if len(modules) > 1:
        raise ReadError(f"{len(modules)} modules: only a flat netlist gives a cell count")
    for name in masters:
        if name in modules:
            raise ReadError(f"module {name} is instantiated inside the netlist")
    return masters


# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF")
    parser.add_argument("layout", help="flat Verilog netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    arguments = parser.parse_args()

    path = arguments.layout
    try:
        base = path[:-3] if path.endswith(".gz") else path
        if base.endswith(".def"):
            masters = masters_from_def(path)
        elif base.endswith(".v"):
            masters = masters_from_verilog(path)
        else:
            raise ReadError("neither .v nor .def")
    except (ReadError, UnicodeDecodeError, EOFError, gzip.BadGzipFile) as error:
        print(f"check_slvt: FAIL (cannot read {path}: {error})")
        return 2

    flavours = Counter()
    excluded = 0
    others = Counter()
    for master, count in masters.items():
        if PHYSICAL_ONLY.match(master):
            excluded += count
            continue
        flavour = STANDARD_CELL.match(master)
        if flavour:
            flavours[flavour.group(1)] += count
        elif SRAM.match(master):
            flavours["SRAM"] += count
        else:
            others[master] += count

    cells = sum(flavours.values())
    if cells == 0:
        print(f"check_slvt: FAIL (no standard cells in {path})")
        return 2
    share = 100.0 * flavours["SL"] / cells

    print(f"  {'flavour':<10} {'cells':>8} {'share':>7}")
    for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"  {label:<10} {flavours[name]:>8} {100.0 * flavours[name] / cells:>6.2f}%")
    print(f"  {'total':<10} {cells:>8}")
    print(f"  {'excluded':<10} {excluded:>8}   fill, tap and decap")
    for master, count in sorted(others.items()):
        print(f"  {'other':<10} {count:>8}   {master}")

    # A cell of no known flavour could be SLVT, so the share is not known.
    if others:
        print(f"check_slvt: FAIL (cannot check: {sum(others.values())} cells of no known flavour in {path})")
        return 2
    if share > arguments.limit:
        print(f"check_slvt: FAIL (SLVT {share:.2f}% of {cells} cells, limit {arguments.limit:g}%)")
        return 1
    print(f"check_slvt: PASS (SLVT {share:.2f}% of {cells} cells, limit {arguments.limit:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
