#!/usr/bin/env bash
# ==============================================================================
# sram_clocks.sh          SRAM clock pulses on a gate-level bench run
# ==============================================================================
#
# Usage: scripts/sram_clocks.sh NETLIST OUT_DIR [PLUSARGS]
# PLUSARGS: the bench run, by default "+test=workload +seed=1"
# Environment: SIMULATE (default tools/simulate.sh), FLOW_HOME, SRAM_CLOCKS_TIMEOUT_S

set -uo pipefail
cd "$(dirname "$0")/.."

if (( $# != 2 && $# != 3 )); then
  echo "usage: scripts/sram_clocks.sh NETLIST OUT_DIR [PLUSARGS]" >&2
  exit 2
fi
netlist=$1
out_dir=$2
simulate=${SIMULATE:-tools/simulate.sh}
time_limit=${SRAM_CLOCKS_TIMEOUT_S:-3600}
read -r -a plusargs <<< "${3:-+test=workload +seed=1}"

fail() {
  echo "sram-clocks: FAIL ($1)"
  exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

[[ -s $netlist ]] || fail "cannot check: no netlist $netlist"
grep -q '^endmodule' "$netlist" || fail "cannot check: $netlist has no endmodule"
srams=$(grep -cE '^\s*fakeram_256x128\s' "$netlist")
(( srams > 0 )) || fail "cannot check: no SRAM in $netlist"
# The layout may resize each gate to another ICG of any flavour, under its
# RTL instance name.
gates=$(grep -cE '^\s*ICG\w+_ASAP7_75t_\w+\s+\S*u_sram\.u_gate\.u_icg\s' "$netlist")
(( gates == srams )) || fail "cannot check: $gates SRAM clock gates for $srams SRAMs in $netlist"

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# The cell models are written at run time, outside the repository.
rm -rf "$out_dir" && mkdir -p "$out_dir" || fail "cannot make $out_dir"
cells=$out_dir/cells.v
python3 scripts/cell_models.py "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" "$cells" \
  > "$out_dir/cells.log" || fail "cannot write the cell models: $(tail -n 1 "$out_dir/cells.log")"

file_list=$out_dir/files.f
python3 - "$cells" "$netlist" > "$file_list" <<'EOF' || fail "cannot list the models, the netlist and the bench"
import json, os, sys

cells, netlist = sys.argv[1:]
design = json.load(open("design.json"))
files = [cells]
files += [macro["model"] for macro in design.get("macros") or []]
files += [netlist]
files += design["bench"]["files"]
files += ["tests/sram_clock/scca_sram_clock_watch.sv"]
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"missing {name}")
    print(os.path.abspath(name))
EOF

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

period=$(python3 scripts/clock_line.py --period) || { echo "$period"; fail "cannot check: no clk period"; }

log=$out_dir/sram_clocks.log
start=$SECONDS
timeout "$time_limit" "$simulate" --netlist "$file_list" scca_tb "${plusargs[@]}" +srams="$srams" +period_ns="$period" > "$log" 2>&1
status=$?
(( status == 124 )) && fail "the simulation ran past $time_limit s, log $log"
elapsed=$(( SECONDS - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

sed -n '/^  sram  /,/^scca_sram_clock_watch:/p' "$log"
verdict=$(grep -E "^SRAM CLOCKS (PASS|FAIL)$" "$log" | tail -n 1)
bench=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
summary=$(sed -n 's/^scca_sram_clock_watch: //p' "$log" | tail -n 1)
clock=$(python3 scripts/clock_line.py "$log")
clock_status=$?
echo "$clock"
if (( status != 0 )) || [[ $verdict != "SRAM CLOCKS PASS" || $bench != "BENCH PASS" ]]; then
  grep -m 10 -E "SRAM .* in cycle|BENCH FAIL|rror" "$log" | sed -E 's/^ERROR: [^ ]+: //' | cut -c1-200 | sed 's/^/    /'
  fail "${summary:-no report}, ${bench:-no bench verdict}, exit $status, log $log"
fi
(( clock_status == 0 )) || fail "the run was not made at the clocks of design.json, log $log"
echo "sram-clocks: PASS ($summary, ${plusargs[*]}, $elapsed s)"
