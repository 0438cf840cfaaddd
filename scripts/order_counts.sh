#!/usr/bin/env bash
# ==============================================================================
# order_counts.sh          Record order counts of bench runs, as a CSV table
# ==============================================================================
#
# Usage: scripts/order_counts.sh CSV RUN_DIR [REVISION]
# Runs the design description's bench runs, seeds 101 to 132 of every run kind
# and seeds 101 to 164 of backpressure on the RTL, each with the counter of
# tb/scca_order_counts.sv bound into the decision unit. With REVISION the
# bench, cases and RTL are taken from that commit and the counter from this
# tree, so that benches of different releases give comparable counts. Each
# run is made at the clocks of the design description of its tree, and a run
# whose clock line differs counts as failed.
# Environment: SIMULATE_RTL (default tools/sim_rtl.sh), ORDER_COUNTS_JOBS

set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# != 2 && $# != 3 )); then
  echo "usage: scripts/order_counts.sh CSV RUN_DIR [REVISION]" >&2
  exit 2
fi
csv=$(realpath -m "$1")
run_dir=$(realpath -m "$2")
revision=${3:-}
SIMULATE_RTL=$(realpath "${SIMULATE_RTL:-tools/sim_rtl.sh}")
bench=$(realpath scripts/bench_run.sh)
counter=$(realpath tb/scca_order_counts.sv)
jobs=${ORDER_COUNTS_JOBS:-12}

rm -rf "$run_dir" && mkdir -p "$run_dir" || exit 1

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

tree=$(pwd)
if [[ -n $revision ]]; then
  tree=$run_dir/tree
  mkdir -p "$tree"
  git archive "$revision" design.json rtl tb tests model | tar -x -C "$tree" || exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

list=$run_dir/runs.txt
python3 - "$tree/design.json" > "$list" <<'EOF' || exit 1
import json, re, sys

runs = []
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    kind = re.search(r"\+test=(\w+)", plusargs).group(1)
    seed = int(re.search(r"\+seed=(\d+)", plusargs).group(1))
    runs.append((kind, seed))
kinds = [kind for kind, _ in runs]
for kind in kinds:
    last = 164 if kind == "backpressure" else 132
    runs += [(kind, seed) for seed in range(101, last + 1)]
for kind, seed in runs:
    print(kind, seed)
EOF

export SIMULATE_RTL bench counter run_dir
cd "$tree"
xargs -P "$jobs" -L 1 bash -c \
  'EXTRA_FILES=$counter "$bench" "$run_dir/$0_$1" "$(pwd)/rtl" "$1" "+test=$0 +seed=$1" scca_tb > /dev/null' \
  < "$list"

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

python3 - "$list" "$run_dir" "$csv" <<'EOF'
import csv, re, sys

list_file, run_dir, out = sys.argv[1:]
counts = re.compile(r"^order counts: a (\d+) b (\d+) in (\d+) c (\d+) d (\d+)$")
missing = 0
clock_failures = 0
with open(out, "w", newline="") as handle:
    table = csv.writer(handle)
    table.writerow(["kind", "seed", "a", "b_cycles", "b_stretches", "c", "d", "result", "first_failure"])
    for line in open(list_file):
        kind, seed = line.split()
        try:
            log = open(f"{run_dir}/{kind}_{seed}/run.log", errors="replace").read().splitlines()
        except OSError:
            log = []
        values = next((m.groups() for m in map(counts.match, log) if m), None)
        verdict = [l for l in log if l in ("BENCH PASS", "BENCH FAIL")]
        ended = any(l == "simulator exit 0, BENCH PASS" for l in log)
        clocked = any(l.startswith("clock line: PASS") for l in log)
        result = "pass" if ended and clocked and verdict[-1:] == ["BENCH PASS"] else "fail"
        failure = next((l for l in log if l.startswith("BENCH FAIL [")), "")
        if not clocked:
            clock_failures += 1
            failure = failure or next((l for l in log if l.startswith("clock line: FAIL")), "no clock line verdict")
        if not failure and result == "fail":
            failure = next((l for l in log if re.search(r"[Ee]rror", l)), log[-1] if log else "no log")
        if values is None:
            missing += 1
            values = [""] * 5
        table.writerow([kind, seed, *values, result, failure.strip()[:300]])
if missing:
    print(f"order-counts: {missing} runs without counts, see {out}")
if clock_failures:
    print(f"order-counts: {clock_failures} runs off the clocks of design.json, see {out}")
if missing or clock_failures:
    sys.exit(1)
print(f"order-counts: table {out}")
EOF
