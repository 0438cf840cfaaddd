#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh          Shift simulation through every scan chain
# ==============================================================================
#
# Usage: scripts/scan_shift.sh NETLIST OUT_DIR
# Environment: SIMULATE (default tools/simulate.sh), FLOW_HOME, SCAN_TIMEOUT_S

set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# != 2 )); then
  echo "usage: scripts/scan_shift.sh NETLIST OUT_DIR" >&2
  exit 2
fi
netlist=$1
out_dir=$2
simulate=${SIMULATE:-tools/simulate.sh}
time_limit=${SCAN_TIMEOUT_S:-3600}

fail() {
  echo "scan-shift: FAIL ($1)"
  exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

[[ -s $netlist ]] || fail "cannot check: no netlist $netlist"
grep -q '^endmodule' "$netlist" || fail "cannot check: $netlist has no endmodule"
# Every flip-flop must sit on a chain, so plain ones are counted too. The
# spare flops (spare_g*_sdff_*) are left out: they are tied off and kept off
# the chains for a later metal-only change.
flops=$(grep -E '^\s*(SDF|DFF)\w+_ASAP7_75t_\w+\s' "$netlist" | grep -cvE '^\s*\w+\s+spare_g[0-9]+_sdff_[0-9]+\s')
(( flops > 0 )) || fail "no flip-flops in $netlist"

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# The cell models are written at run time, outside the repository.
rm -rf "$out_dir" && mkdir -p "$out_dir" || fail "cannot make $out_dir"
cells=$out_dir/cells.v
python3 scripts/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$cells" \
  || fail "cannot write the cell models"

file_list=$out_dir/files.f
python3 - "$cells" "$netlist" > "$file_list" <<'EOF' || fail "cannot list the models and the netlist"
import json, os, sys

cells, netlist = sys.argv[1:]
files = [cells]
files += [macro["model"] for macro in json.load(open("design.json")).get("macros") or []]
files += [netlist, "tests/scan/scan_shift_tb.sv"]
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"missing {name}")
    print(os.path.abspath(name))
EOF

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# The shift bench keeps its own 200 MHz shift clock, so it takes no
# +period_ns and prints no clock line to check.
log=$out_dir/scan_shift.log
timeout "$time_limit" "$simulate" --netlist "$file_list" scan_shift_tb +flops="$flops" > "$log" 2>&1
status=$?
(( status == 124 )) && fail "the simulation ran past $time_limit s, log $log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

sed -n '/^  chain  length/,/^scan_shift_tb:/p' "$log"
verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$log" | tail -n 1)
summary=$(sed -n 's/^scan_shift_tb: //p' "$log" | tail -n 1)
if (( status != 0 )) || [[ $verdict != "SCAN PASS" ]]; then
  grep -m 10 -iE "error|chain [0-9]+:" "$log" | cut -c1-200 | sed 's/^/    /'
  fail "${summary:-no report}, exit $status, log $log"
fi
echo "scan-shift: PASS ($summary)"
