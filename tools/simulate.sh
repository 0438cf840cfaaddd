#!/usr/bin/env bash
# ==============================================================================
# simulate.sh          Four-state simulator run of a bench
# ==============================================================================
#
# Usage: tools/simulate.sh [--netlist] FILE_LIST TOP [+PLUSARG ...]
# Exit: the simulator's, which is 1 on $error or a failed assertion

set -euo pipefail

options=()
if [[ ${1:-} == --netlist ]]; then
    # Cell models run untimed, so their specify blocks are switched off.
    options+=(-nospecify)
    shift
fi
if (( $# < 2 )); then
    echo "usage: tools/simulate.sh [--netlist] FILE_LIST TOP [+PLUSARG ...]" >&2
    exit 2
fi
file_list=$1
top=$2
shift 2

exec poppy sim --threads 1 --seed 1 "${options[@]}" -f "$file_list" --top "$top" "$@"
