#!/usr/bin/env bash
# ==============================================================================
# old_color.sh          Bench against the release 1.1 color rule
# ==============================================================================
#
# Usage: scripts/old_color.sh RTL_DIR OUT_DIR
# RTL_DIR: the RTL with the color unit of release 1.1 in place of the current
# one. The check passes when every run of the design description that sends
# U-SIGs fails first on the five-cycle check of a color-0 U-SIG and the
# detector run, which sends none, passes.
# Environment: as scripts/seeds.sh

set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# != 2 )); then
  echo "usage: scripts/old_color.sh RTL_DIR OUT_DIR" >&2
  exit 2
fi
rtl_dir=$1
out_dir=$2

fail() {
  echo "old-color: FAIL ($1)"
  exit 1
}

[[ -s $rtl_dir/scca_color.sv ]] || fail "cannot check: no $rtl_dir/scca_color.sv"
rm -rf "$out_dir" && mkdir -p "$out_dir" || fail "cannot make $out_dir"
python3 scripts/seed_list.py --out "$out_dir/seed_list.txt" || fail "cannot list the design description's runs"

# The runs are expected to fail, so the sweep's own verdict is not used.
SEEDS_RTL=$rtl_dir scripts/seeds.sh "$out_dir/seed_list.txt" "$out_dir/runs" design > "$out_dir/seeds.txt" 2>&1
results=$out_dir/runs/results.txt
[[ -s $results ]] || fail "cannot check: no run results, $(tail -n 1 "$out_dir/seeds.txt")"
# Run kinds that send no U-SIG and so pass with either color unit
no_usig=" detector "
expected=$(grep -c '^design ' "$out_dir/seed_list.txt")
quiet=0
for kind in $no_usig; do
  quiet=$(( quiet + $(grep -c "^design  *$kind " "$out_dir/seed_list.txt") ))
done
usig_runs=$(( expected - quiet ))
(( quiet == 1 && usig_runs > 0 )) || fail "cannot check: the seed list names $expected runs of the design description, $quiet without U-SIGs"
(( $(wc -l < "$results") == expected )) || fail "cannot check: $(wc -l < "$results") results for $expected runs"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

caught=0
missed=0
printf '  %-14s %s\n' "run" "first failure"
while read -r kind seed status seconds; do
  first=$(grep -m 1 'BENCH FAIL' "$out_dir/runs/${kind}_${seed}/run.log" 2> /dev/null | cut -c1-150)
  if [[ $no_usig == *" $kind "* ]]; then
    if (( status == 0 )); then
      printf '  %-14s %s\n' "$kind" "passes (no U-SIG)"
    else
      printf '  %-14s %s\n' "$kind" "${first:-exit $status}"
      missed=$(( missed + 1 ))
    fi
  elif (( status != 0 )) && [[ $first == *"lacks class 0"* ]]; then
    printf '  %-14s %s\n' "$kind" "$first"
    caught=$(( caught + 1 ))
  else
    printf '  %-14s %s\n' "$kind" "${first:-passes}"
    missed=$(( missed + 1 ))
  fi
done < "$results"

# The U-SIG runs fail as they should at any period, so their clock lines are
# checked here and not by their exit codes.
python3 scripts/clock_line.py "$out_dir"/runs/*/run.log
clock_status=$?

if (( caught != usig_runs || missed != 0 )); then
  fail "$caught of $usig_runs U-SIG runs failed first on the five-cycle check, $missed runs otherwise"
fi
(( clock_status == 0 )) || fail "the runs were not made at the clocks of design.json"
echo "old-color: PASS ($caught of $usig_runs U-SIG runs failed first on the five-cycle check, detector run passed)"
