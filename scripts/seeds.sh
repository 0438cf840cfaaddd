#!/usr/bin/env bash
# ==============================================================================
# seeds.sh          Bench runs of every run kind over a seed list
# ==============================================================================
#
# Usage: scripts/seeds.sh SEED_LIST OUT_DIR [SET ...]
# SEED_LIST: lines "SET KIND SEED"; only the named sets run (all by default)
# Each run goes through scripts/bench_run.sh, so it runs at the design
# description's clocks and fails on a clock line that differs.
# Environment: SIMULATE_RTL (default tools/sim_rtl.sh), SEEDS_JOBS (8),
# SEEDS_RTL (rtl), EXTRA_FILES, EXTRA_TOPS, SEEDS_TIMEOUT_S (600 a run)

set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# < 2 )); then
  echo "usage: scripts/seeds.sh SEED_LIST OUT_DIR [SET ...]" >&2
  exit 2
fi
list=$1
out_dir=$2
shift 2
sets=" $* "
jobs=${SEEDS_JOBS:-8}
rtl=${SEEDS_RTL:-rtl}

fail() {
  echo "seeds: FAIL ($1)"
  exit 1
}

# ------------------------------------------------------------------------------
# Runs to make
# ------------------------------------------------------------------------------

[[ -s $list ]] || fail "cannot read the seed list $list"
[[ -d $rtl ]] || fail "no RTL folder $rtl"
rm -rf "$out_dir" && mkdir -p "$out_dir" || fail "cannot make $out_dir"
runs=$out_dir/runs.txt
awk -v sets="$sets" -v out="$runs" '
  /^[[:space:]]*(#|$)/ { next }
  NF != 3 || $3 !~ /^[0-9]+$/ { printf "line %d is not SET KIND SEED: %s\n", NR, $0; bad = 1; next }
  sets ~ /^ *$/ || index(sets, " " $1 " ") { print $2, $3 > out; count++ }
  END { if (bad) exit 1; if (!count) { print "no run in the named sets"; exit 1 } }
' "$list" || fail "$(awk 'NF' "$runs" 2> /dev/null | wc -l) runs listed, seed list unreadable"
sort -u "$runs" -o "$runs"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each run writes one result line: KIND SEED STATUS SECONDS. A run that
# writes none has crashed the loop and counts as failed.
export rtl out_dir
export TIMEOUT_S=${SEEDS_TIMEOUT_S:-600}
start=$SECONDS
xargs -P "$jobs" -L 1 bash -c '
  kind=$0 seed=$1 folder=$out_dir/${0}_$1 began=$SECONDS
  scripts/bench_run.sh "$folder" "$rtl" "$seed" "+test=$kind +seed=$seed" scca_tb ${EXTRA_TOPS:-} > /dev/null 2>&1
  echo "$kind $seed $? $(( SECONDS - began ))"
' < "$runs" > "$out_dir/results.txt"
elapsed=$(( SECONDS - start ))

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

total=$(wc -l < "$runs")
done_count=$(wc -l < "$out_dir/results.txt")
printf '%-14s %6s %6s %6s\n' "run kind" runs passed failed
awk '{ runs[$1]++; if ($3 == 0) passed[$1]++; else failed[$1]++ }
     END { for (kind in runs) printf "%-14s %6d %6d %6d\n", kind, runs[kind], passed[kind], failed[kind] }' \
  "$out_dir/results.txt" | sort

failures=0
counts_missing=0
clock_failed=0

# Clock lines of all runs together
mapfile -t logs < <(awk -v dir="$out_dir" '{ print dir "/" $1 "_" $2 "/run.log" }' "$runs")
python3 scripts/clock_line.py "${logs[@]}" || clock_failed=1

# Interleaving counts of each run and their sums by run kind, when the order
# counter is bound in. A run without its counts line fails.
if [[ ${EXTRA_FILES:-} == *scca_order_counts* ]]; then
  python3 - "$out_dir" <<'EOF' || counts_missing=1
import re, sys

out_dir = sys.argv[1]
pattern = re.compile(r"^order counts: a (\d+) b (\d+) in (\d+) c (\d+) d (\d+)$")
sums, missing = {}, []
rows = [line.split() for line in open(f"{out_dir}/results.txt")]
with open(f"{out_dir}/counts.csv", "w") as table:
    table.write("kind,seed,a,b_cycles,b_stretches,c,d,status\n")
    for kind, seed, status, _ in sorted(rows, key=lambda row: (row[0], int(row[1]))):
        try:
            log = open(f"{out_dir}/{kind}_{seed}/run.log", errors="replace").read().splitlines()
        except OSError:
            log = []
        values = next((m.groups() for m in map(pattern.match, log) if m), None)
        if values is None:
            missing.append(f"{kind} {seed}")
            continue
        table.write(",".join([kind, seed, *values, status]) + "\n")
        total = sums.setdefault(kind, [0, 0, 0, 0, 0])
        numbers = [int(value) for value in values]
        for i in range(4):
            total[i] += numbers[i]
        total[4] = max(total[4], numbers[4])
print("%-14s %8s %8s %8s %8s %8s" % ("counts", "a", "b", "b spans", "c", "d max"))
for kind in sorted(sums):
    print("%-14s %8d %8d %8d %8d %8d" % (kind, *sums[kind]))
if missing:
    print(f"  no order counts in {len(missing)} runs: {', '.join(missing[:5])}")
    sys.exit(1)
EOF
fi

# First failure line of each failing run
while read -r kind seed status seconds; do
  (( status == 0 )) && continue
  failures=$(( failures + 1 ))
  line=$(grep -m 1 -E 'BENCH FAIL|rror|^clock line: FAIL' "$out_dir/${kind}_${seed}/run.log" 2> /dev/null | cut -c1-160)
  echo "  $kind seed $seed: ${line:-no log line, exit $status}"
done < <(sort -k1,1 -k2,2n "$out_dir/results.txt")

if (( done_count != total || failures != 0 || counts_missing != 0 || clock_failed != 0 )); then
  fail "$failures of $total runs failed, $(( total - done_count )) ended without a result$( \
        (( counts_missing )) && echo ", order counts missing")$( \
        (( clock_failed )) && echo ", clock lines failed"), $elapsed s"
fi
echo "seeds: PASS ($total runs, $(sort -u -k1,1 "$runs" | wc -l) run kinds, $elapsed s)"
