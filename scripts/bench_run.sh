#!/usr/bin/env bash
# ==============================================================================
# bench_run.sh          One bench run on the RTL at the design's clocks
# ==============================================================================
#
# Usage: scripts/bench_run.sh FOLDER RTL_FOLDER SEED "PLUSARGS" TOP [TOP ...]
# Runs the simulator's wrapper with +period_ns from the design description in
# the current folder, then checks the clock line of FOLDER/run.log and adds
# the verdict to it.
# Environment: SIMULATE_RTL (default tools/sim_rtl.sh), EXTRA_FILES, TIMEOUT_S
# Exit: 1 when the run fails or its clock line differs, 0 otherwise

set -uo pipefail

if (( $# < 5 )); then
  echo "usage: scripts/bench_run.sh FOLDER RTL_FOLDER SEED \"PLUSARGS\" TOP [TOP ...]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
simulate=${SIMULATE_RTL:-$here/../tools/sim_rtl.sh}
folder=$1
log=$folder/run.log

period=$(python3 "$here/clock_line.py" --period) || { echo "$period"; exit 1; }

# The period goes last, so a +period_ns in PLUSARGS wins and the check below
# fails on it.
"$simulate" "$1" "$2" "$3" "$4 +period_ns=$period" "${@:5}"
status=$?

verdict=$(python3 "$here/clock_line.py" "$log")
clock_status=$?
echo "$verdict"
[[ -d $folder ]] && echo "$verdict" >> "$log"
(( clock_status == 0 )) || exit 1
exit "$status"
