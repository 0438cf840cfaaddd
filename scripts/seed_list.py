#!/usr/bin/env python3
# ==============================================================================
# seed_list.py          Seed list of the bench's seed sweep
# ==============================================================================

import argparse
import json
import random
import re
import sys

# ------------------------------------------------------------------------------
# Sets
# ------------------------------------------------------------------------------

# sweep: the seeds at which the release 2.0 bench was measured (run R22)
SWEEP_SEEDS = range(101, 133)
SWEEP_SEEDS_LONG = range(101, 165)
SWEEP_LONG_KINDS = {"backpressure"}

# fresh: drawn once, after the bench change, and never used while changing it
FRESH_COUNT = 32
FRESH_DRAW = 20261227
FRESH_RANGE = (1000, 999999)

# ci: the design description's seed and the first three sweep seeds
CI_SWEEP = 3


def design_runs(path):
    """Run kinds and seeds of the design description's bench, in its order."""
    runs = []
    for plusargs in json.load(open(path))["bench"]["plusargs"]:
        test = re.search(r"\+test=(\w+)", plusargs)
        seed = re.search(r"\+seed=(\d+)", plusargs)
        if not test or not seed:
            sys.exit(f"seed_list.py: no +test and +seed in '{plusargs}'")
        runs.append((test.group(1), int(seed.group(1))))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the seed list of the bench's seed sweep.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = design_runs(args.design)
    kinds = [kind for kind, _ in runs]
    lines = []

    for kind, seed in runs:
        lines.append(("design", kind, seed))

    for kind in kinds:
        seeds = SWEEP_SEEDS_LONG if kind in SWEEP_LONG_KINDS else SWEEP_SEEDS
        lines += [("sweep", kind, seed) for seed in seeds]

    # Each run kind draws its own fresh seeds, apart from every listed one
    draw = random.Random(FRESH_DRAW)
    for kind in kinds:
        used = {seed for _, k, seed in lines if k == kind}
        fresh = []
        while len(fresh) < FRESH_COUNT:
            seed = draw.randint(*FRESH_RANGE)
            if seed not in used:
                used.add(seed)
                fresh.append(seed)
        lines += [("fresh", kind, seed) for seed in fresh]

    for kind, seed in runs:
        lines.append(("ci", kind, seed))
        lines += [("ci", kind, s) for s in list(SWEEP_SEEDS)[:CI_SWEEP]]

    with open(args.out, "w") as out:
        out.write("# Seed list of the bench's seed sweep, written by scripts/seed_list.py\n")
        out.write("# SET KIND SEED\n")
        for entry in lines:
            out.write("%-7s %-13s %d\n" % entry)


if __name__ == "__main__":
    main()
