#!/usr/bin/env bash
# ==============================================================================
# sim_rtl.sh          One bench run on the RTL in the simulator
# ==============================================================================
#
# Usage: tools/sim_rtl.sh FOLDER RTL_FOLDER SEED "PLUSARGS" TOP [TOP ...]
# Environment: BENCH_PARAMETERS, top parameters as NAME=VALUE words (each
# becomes -G NAME=VALUE); BENCH_DEFINES, macro names (each becomes -D NAME)
# Exit: 0 when the simulator ends cleanly and the bench's last verdict is
# BENCH PASS, 1 otherwise.

set -uo pipefail

folder=$(realpath -m "$1")
rtl=$(realpath "$2")
seed=$3
plusargs=$4
shift 4
root=$(pwd)
mkdir -p "$folder"

# Files in the design description's order, the RTL taken from RTL_FOLDER
list=$folder/files.f
python3 - "$root/design.json" "$rtl" "$root" > "$list" <<'PY' || exit 1
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl, root = sys.argv[2], sys.argv[3]
for name in design["files"]:
    print(os.path.join(rtl, os.path.basename(name)))
for macro in design.get("macros", []):
    print(os.path.join(root, macro["model"]))
print(os.path.join(root, "tests/xcheck/icg_model.sv"))
for name in design["bench"]["files"]:
    print(os.path.join(root, name))
PY
for extra in ${EXTRA_FILES:-}; do
    realpath "$extra" >> "$list"
done

tops=()
for top in "$@"; do
    tops+=(--top "$top")
done

options=()
for parameter in ${BENCH_PARAMETERS:-}; do
    options+=(-G "$parameter")
done
for macro in ${BENCH_DEFINES:-}; do
    options+=(-D "$macro")
done

# The bench reads its case files from the project's root.
ln -sfn "$root/tests" "$folder/tests"
cd "$folder"
timeout "${TIMEOUT_S:-600}" poppy sim -f "$list" "${tops[@]}" --seed "$seed" --threads 1 \
    "${options[@]}" $plusargs > run.log 2>&1
status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)$' run.log | tail -n 1)
echo "simulator exit $status, ${verdict:-no verdict}" >> run.log
if [[ $status -ne 0 || $verdict != "BENCH PASS" ]]; then
    grep -E 'BENCH FAIL|Error|error' run.log | head -n 5
    exit 1
fi
grep -E '^AXI reset order' run.log || true
exit 0
