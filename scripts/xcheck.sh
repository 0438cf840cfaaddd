#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh          Four-state check of control outputs after reset
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/xcheck.sh [--rtl DIR] OUT_DIR"
rtl_dir=rtl
out_dir=
while (( $# > 0 )); do
  case $1 in
    --rtl) rtl_dir=${2:?$usage}; shift 2 ;;
    -*)    echo "$usage" >&2; exit 2 ;;
    *)     out_dir=$1; shift ;;
  esac
done
[[ -n $out_dir ]] || { echo "$usage" >&2; exit 2; }
simulate=${SIMULATE:-tools/simulate.sh}
time_limit=${XCHECK_TIMEOUT_S:-900}

fail() {
  echo "xcheck: FAIL ($1)"
  exit 1
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The RTL list and the SRAM model come from the design description, and the
# clock gate cell that the RTL instantiates from the kit's models. Files under
# rtl/ are taken from --rtl, so that a changed copy can be checked.
rm -rf "$out_dir" && mkdir -p "$out_dir" || fail "cannot make $out_dir"
cells=$out_dir/cells.v
python3 scripts/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$cells" \
  > "$out_dir/cells.log" || fail "cannot write the cell models: $(tail -n 1 "$out_dir/cells.log")"
file_list=$out_dir/files.f
python3 - "$rtl_dir" "$cells" > "$file_list" <<'EOF' || fail "cannot read the file list of design.json"
import json, os, sys

rtl_dir, cells = sys.argv[1:]
design = json.load(open("design.json"))
files = [os.path.join(rtl_dir, name[len("rtl/"):]) if name.startswith("rtl/") else name
         for name in design["files"]]
files += [macro["model"] for macro in design.get("macros") or []]
files += [cells, "tests/xcheck/xcheck_tb.sv"]
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"missing {name}")
    print(os.path.abspath(name))
EOF

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Both resets from an unknown start, then a second reset of one domain.
runs=(
  "+seed=1 +again=none"
  "+seed=2 +again=core"
  "+seed=3 +again=axi"
)

period=$(python3 scripts/clock_line.py --period) || { echo "$period"; fail "cannot check: no clk period"; }

failed=()
clk_total=0
axi_total=0
for index in "${!runs[@]}"; do
  plusargs=${runs[$index]}
  log=$out_dir/run_$((index + 1)).log

  # shellcheck disable=SC2086
  timeout "$time_limit" "$simulate" "$file_list" xcheck_tb $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  (( status == 124 )) && fail "$plusargs ran past $time_limit s, log $log"

  summary=$(grep -m1 "cycles checked" "$log")
  verdict=$(grep -E "^XCHECK (PASS|FAIL)$" "$log" | tail -n 1)
  printf "  %-24s exit %-3s %-12s %s\n" "$plusargs" "$status" "${verdict:-no verdict}" "${summary#xcheck_tb: }"

  if (( status != 0 )) || [[ $verdict != "XCHECK PASS" ]]; then
    failed+=("$plusargs")
    grep -m 5 -iE "error|unknown|miss" "$log" | sed 's/^/    /'
    continue
  fi
  read -r clk_cycles axi_cycles < <(sed -nE 's/.* ([0-9]+) clk and ([0-9]+) axi_aclk cycles checked.*/\1 \2/p' "$log")
  clk_total=$((clk_total + ${clk_cycles:-0}))
  axi_total=$((axi_total + ${axi_cycles:-0}))
done

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

python3 scripts/clock_line.py "$out_dir"/run_*.log
clock_status=$?
if (( ${#failed[@]} > 0 )); then
  fail "${#failed[@]} of ${#runs[@]} runs failed: ${failed[*]}; logs in $out_dir"
fi
(( clock_status == 0 )) || fail "the runs were not made at the clocks of design.json, logs in $out_dir"
echo "xcheck: PASS (${#runs[@]} runs, $clk_total clk and $axi_total axi_aclk cycles without an unknown control output)"
