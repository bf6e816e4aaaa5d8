#!/usr/bin/env bash
# Flat timing of a column of two prion_agg copies at one corner and mode:
# the column (scripts/flat_column.tcl with FLAT_DESIGN=column), then the
# block alone on the column's endpoints.
# Usage: scripts/flat_column.sh CORNER MODE
# Environment: FLAT_BUILD (folder with inputs/ from flat_column_inputs.tcl
# and flat_column_spef.py; the results and logs go there), FLAT_NETLIST,
# FLAT_SPEF (the block's final netlist and SPEF).
set -uo pipefail
corner=$1
mode=$2
build=${FLAT_BUILD:?}
status=0
for design in column block; do
    result=$build/${design}_${corner}_${mode}.txt
    log=$build/${design}_${corner}_${mode}.log
    rm -f "$result"
    env FLAT_DESIGN=$design FLAT_CORNER="$corner" FLAT_MODE="$mode" FLAT_INPUTS="$build/inputs" \
        FLAT_RESULT="$result" FLAT_ENDPOINTS="$build/column_${corner}_${mode}.txt" \
        sta -no_init -no_splash -exit scripts/flat_column.tcl > "$log" 2>&1
    rc=$?
    if [ $rc -ne 0 ] || [ ! -f "$result" ] || grep -q '^flat_column: FAIL' "$log"; then
        echo "flat_column: $design $corner $mode failed (exit $rc), log $log"
        grep '^flat_column:' "$log"
        status=1
        break
    fi
    echo "flat_column: $design $corner $mode done"
done
exit $status
