#!/usr/bin/env bash
# ==============================================================================
# clock_gates.sh          Clock gate watchers on a gate-level bench run
# ==============================================================================
#
# Usage: scripts/clock_gates.sh NETLIST OUT_DIR [PLUSARGS]
# PLUSARGS: the bench run, by default "+test=windows +seed=3"; +gates is added
# Environment: SIMULATE (default tools/simulate.sh), FLOW_HOME, CLOCK_GATES_TIMEOUT_S

set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# != 2 && $# != 3 )); then
  echo "usage: scripts/clock_gates.sh NETLIST OUT_DIR [PLUSARGS]" >&2
  exit 2
fi
netlist=$1
out_dir=$2
simulate=${SIMULATE:-tools/simulate.sh}
time_limit=${CLOCK_GATES_TIMEOUT_S:-3600}
read -r -a plusargs <<< "${3:-+test=windows +seed=3}"

fail() {
  echo "clock-gates: FAIL ($1)"
  exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

[[ -s $netlist ]] || fail "cannot check: no netlist $netlist"
grep -q '^endmodule' "$netlist" || fail "cannot check: $netlist has no endmodule"
cells=$(grep -cE '^\s*ICG\w+_ASAP7_75t_\w+\s' "$netlist")
(( cells > 0 )) || fail "cannot check: no clock gate cell in $netlist"

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

rm -rf "$out_dir" && mkdir -p "$out_dir" || fail "cannot make $out_dir"
models=$out_dir/cells.v
python3 scripts/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$models" \
  > "$out_dir/cells.log" || fail "cannot write the cell models: $(tail -n 1 "$out_dir/cells.log")"

file_list=$out_dir/files.f
python3 - "$models" "$netlist" > "$file_list" <<'EOF' || fail "cannot list the models, the netlist and the bench"
import json, os, sys

models, netlist = sys.argv[1:]
design = json.load(open("design.json"))
files = [models]
files += [macro["model"] for macro in design.get("macros") or []]
files += [netlist]
files += design["bench"]["files"]
files += ["tb/scca_gate_watch.sv"]
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"missing {name}")
    print(os.path.abspath(name))
EOF

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

period=$(python3 scripts/clock_line.py --period) || { echo "$period"; fail "cannot check: no clk period"; }

log=$out_dir/clock_gates.log
start=$SECONDS
timeout "$time_limit" "$simulate" --netlist "$file_list" scca_tb "${plusargs[@]}" +gates +period_ns="$period" > "$log" 2>&1
status=$?
(( status == 124 )) && fail "the simulation ran past $time_limit s, log $log"
elapsed=$(( SECONDS - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A gate cell of a type that no watcher binds to is missing from the bench's
# count, so the count is held against the netlist's.
grep -E '^clock gate ' "$log"
watched=$(sed -n 's/^clock gates: \([0-9]*\) cells watched.*/\1/p' "$log" | tail -n 1)
samples=$(sed -n 's/^clock gates: lanes checked in //p' "$log" | tail -n 1)
bench=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
clock=$(python3 scripts/clock_line.py "$log")
clock_status=$?
echo "$clock"
if (( status != 0 )) || [[ $bench != "BENCH PASS" || $watched != "$cells" ]]; then
  grep -m 10 -E "BENCH FAIL|rror" "$log" | sed -E 's/^ERROR: [^ ]+: //' | cut -c1-200 | sed 's/^/    /'
  fail "${watched:-no} of $cells cells watched, ${bench:-no bench verdict}, exit $status, log $log"
fi
(( clock_status == 0 )) || fail "the run was not made at the clocks of design.json, log $log"
echo "clock-gates: PASS ($cells cells watched, lanes checked in $samples, ${plusargs[*]} on $netlist, $elapsed s)"
