#!/usr/bin/env bash
# ==============================================================================
# eqcheck_job.sh          Equivalence of a netlist with the RTL
# ==============================================================================
#
# Usage: tools/eqcheck_job.sh NETLIST FOLDER
# Exit: 0 equal, 1 a difference, 2 no answer, 3 to 5 an input refused or a crash
# Environment: TOP, RTL_FILES, INC_DIRS, LIBERTY_FILES, THREADS, HINTS, BUDGET_S

set -euo pipefail

# Any failure of the preparation is kept apart from a difference (exit 1).
trap 'exit 5' ERR

netlist=$1
folder=$(realpath -m "$2")
scan_outputs=scan_out

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the resolved folder with every input copied one level down.
rm -rf "$folder"
mkdir -p "$folder/inputs"

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

lib_args=()
for lib in $LIBERTY_FILES; do
    lib_args+=(--lib "$lib")
done
include_args=()
for dir in ${INC_DIRS:-}; do
    include_args+=(-I "$dir")
done

gatesyn ref --top "$TOP" "${lib_args[@]}" "${include_args[@]}" \
    --remove-port "$scan_outputs" \
    --findings "$folder/inputs/ref.findings" \
    -o "$folder/inputs/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1 \
    || { tail -n 20 "$folder/ref.log"; exit 4; }

# ------------------------------------------------------------------------------
# Candidate
# ------------------------------------------------------------------------------

# The scan outputs exist only after stitching and are compared in no mode, so
# the copy turns them into inner wires.
python3 - "$netlist" "$folder/inputs/netlist.v" "$scan_outputs" <<'EOF'
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: the top has no port {port}")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
open(target, "w").write(text)
EOF

hints=""
if [[ -d ${HINTS:-} ]]; then
    cp -r "$HINTS" "$folder/inputs/stages"
    hints="'inputs/stages'"
fi

# Taps, fill and decap cells have no function.
physical=$(grep -oE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\b' "$folder/inputs/netlist.v" | sort -u | paste -sd, - || true)

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Several clocks need control_rule off, so glitches and crossings are left to
# the crossing check of sign-off. The netlist is compared in functional mode.
# With two clocks no reset cycle is counted, so the resets are only held at
# the start and every power-up of the netlist must act as one of the RTL's.
quoted_libs=$(printf "'%s', " $LIBERTY_FILES)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_aclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, axi_aresetn: 0}
reset_cycles: 20
ignored_cells: [$physical]
hints: [$hints]
threads: $THREADS
budget_wall_s: ${BUDGET_S:-900}
report_json: report.json
log_file: eqcheck.log
EOF

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# Only exit 0 is a pass: 2 is no answer, which can hide a real fault. The
# exit code is passed on, so that 1 (a difference) can be told apart.
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 15 run.log
if [[ $status -ne 0 ]]; then
    echo "equivalence check failed with exit $status (see $folder/eqcheck.log)"
    exit "$status"
fi
