#!/usr/bin/env python3
# ==============================================================================
# check_pins.py          Signal pins of a DEF against the pin table
# ==============================================================================
"""Usage: check_pins.py DEF TABLE

Reads every signal pin of the DEF as scripts/pin_table.py writes it and
compares it with the place_pin commands of the table (flow/pin_places.tcl):
each pin on the same layer, at the same center and with the same size, and
no pin more or less. A DEF or table that cannot be read fails.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pin_table import Unreadable, pin_lines  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, table_file = sys.argv[1:]
    try:
        found, _ = pin_lines(def_file)
        table = [line.strip() for line in open(table_file) if line.startswith("place_pin ")]
    except (Unreadable, OSError) as error:
        print(f"MISS  cannot check: {error}")
        print("check_pins: FAIL")
        return 1
    if not table:
        print(f"MISS  cannot check: {table_file} holds no place_pin command")
        print("check_pins: FAIL")
        return 1

    name = lambda line: line.split()[2]
    placed = {name(line): line for line in found}
    wanted = {name(line): line for line in table}
    moved = sorted(pin for pin in wanted if pin in placed and placed[pin] != wanted[pin])
    missing = sorted(set(wanted) - set(placed))
    extra = sorted(set(placed) - set(wanted))
    for label, pins in (("moved", moved), ("missing", missing), ("not in the table", extra)):
        if pins:
            print(f"MISS  {len(pins)} pins {label}: {', '.join(pins[:5])}")
    if moved or missing or extra:
        print(f"check_pins: FAIL ({len(wanted)} pins in the table)")
        return 1
    print(f"PASS  pins         {len(wanted)} signal pins on the layer, center and size of the table")
    print("check_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
