#!/usr/bin/env python3
# ==============================================================================
# clock_line.py          Bench clock line against the design description
# ==============================================================================
#
# Usage: scripts/clock_line.py [--design FILE] --period
#        scripts/clock_line.py [--design FILE] LOG [LOG ...]
# --period prints the clk period for +period_ns. Otherwise every log must hold
# the bench's line "test NAME seed N clk X ns axi_aclk Y ns" at the periods of
# the design description, to the picosecond.
# Exit: 0 on a pass, 1 on a difference or on anything that cannot be read

import argparse
import json
import re
import sys

# The bench spreads axi_aclk by k/1000, |k| <= 4, in these runs alone.
SPREAD_RUNS = ("axi_reset", "regs", "core_reset")
SPREAD_PER_MILLE = 4

CLOCK_LINE = re.compile(r"^test (\S+) seed (\d+) clk (\d+\.\d+) ns axi_aclk (\d+\.\d+) ns$")
SHOWN_FAILURES = 10


class Failure(Exception):
    pass


def picoseconds(ns):
    return int(float(ns) * 1000.0 + 0.5)


def as_ns(ps):
    return f"{ps / 1000.0:.3f}"


def design_periods(path):
    try:
        with open(path) as handle:
            clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the clocks of {path}: {error}")
    for port in ("clk", "axi_aclk"):
        period = clocks.get(port)
        if isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
            raise Failure(f"{path} gives no period for {port}")
    clk, axi = picoseconds(clocks["clk"]), picoseconds(clocks["axi_aclk"])
    if axi != 2 * clk:
        raise Failure(f"axi_aclk {as_ns(axi)} ns in {path} is not twice clk {as_ns(clk)} ns, "
                      "and the bench drives no other ratio")
    return clk, axi


# Bounds of the spread as the bench rounds them, in ps
def spread(axi):
    low = (axi * (1000 - SPREAD_PER_MILLE) + 500) // 1000
    high = (axi * (1000 + SPREAD_PER_MILLE) + 500) // 1000
    return low, high


# Returns the runs seen in the log, or raises Failure on the first difference.
def check_log(path, clk, axi):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if line.startswith("test ")]
    except OSError:
        raise Failure(f"no log {path}")
    if not lines:
        raise Failure(f"no clock line in {path}")
    runs = []
    for line in lines:
        match = CLOCK_LINE.match(line)
        if not match:
            raise Failure(f"cannot read the clock line '{line[:100]}' in {path}")
        name, seed, clk_ns, axi_ns = match.groups()
        if picoseconds(clk_ns) != clk:
            raise Failure(f"clk {clk_ns} ns, design.json {as_ns(clk)} ns, test {name} seed {seed} in {path}")
        seen = picoseconds(axi_ns)
        if name in SPREAD_RUNS:
            low, high = spread(axi)
            if not low <= seen <= high:
                raise Failure(f"axi_aclk {axi_ns} ns, design.json {as_ns(axi)} ns with a spread of "
                              f"{as_ns(low)} to {as_ns(high)} ns, test {name} seed {seed} in {path}")
        elif seen != axi:
            raise Failure(f"axi_aclk {axi_ns} ns, design.json {as_ns(axi)} ns, test {name} seed {seed} in {path}")
        runs.append((name, seed, seen))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Check the bench clock line against the design description.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", action="store_true")
    parser.add_argument("logs", nargs="*")
    arguments = parser.parse_args()
    if arguments.period == bool(arguments.logs):
        parser.error("give --period or at least one log")

    try:
        clk, axi = design_periods(arguments.design)
    except Failure as failure:
        print(f"clock line: FAIL ({failure})")
        return 1
    if arguments.period:
        print(as_ns(clk))
        return 0

    # Every log is read, so that a sweep shows all its bad runs.
    runs = []
    failures = []
    for path in arguments.logs:
        try:
            runs += check_log(path, clk, axi)
        except Failure as failure:
            failures.append(str(failure))
    for failure in failures[:SHOWN_FAILURES]:
        print(f"clock line: FAIL ({failure})")
    if failures:
        if len(arguments.logs) > 1:
            print(f"clock line: {len(failures)} of {len(arguments.logs)} logs failed")
        return 1

    low, high = spread(axi)
    if len(runs) == 1:
        name, seed, seen = runs[0]
        window = f" within {as_ns(low)} to {as_ns(high)} ns" if name in SPREAD_RUNS else ""
        print(f"clock line: PASS (clk {as_ns(clk)} ns, axi_aclk {as_ns(seen)} ns{window}, test {name} seed {seed})")
    else:
        spread_seen = sorted(seen for name, _, seen in runs if name in SPREAD_RUNS)
        detail = f"{len(runs)} runs at clk {as_ns(clk)} ns, axi_aclk {as_ns(axi)} ns"
        if spread_seen:
            detail += f", {len(spread_seen)} spread runs at {as_ns(spread_seen[0])} to {as_ns(spread_seen[-1])} ns"
        print(f"clock line: PASS ({detail})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
