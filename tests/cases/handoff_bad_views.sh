#!/usr/bin/env bash
# Runs scripts/handoff_check.tcl on three bad copies of a built hand-off folder and fails unless
# the check fails on each with the expected message:
#   1. the shift SDC with scan_en held at 0,
#   2. the chain file without the first flop of chain 0,
#   3. the functional SDC without set_propagated_clock.
# Usage: tests/cases/handoff_bad_views.sh HANDOFF_DIR WORK_DIR
set -euo pipefail
source_dir=$(realpath "$1")
work=$2
design=umbrail_xbar
status=0

# Each bad copy links every view of the built folder and replaces one file.
bad_copy() {
    local name=$1 file=$2
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    for view in "$source_dir"/*; do
        ln -s "$view" "$work/$name/"
    done
    rm "$work/$name/$file"
}

expect_fail() {
    local name=$1 mode=$2 message=$3
    local log=$work/$name.log
    HANDOFF_DIR=$work/$name HANDOFF_MODE=$mode sta -no_init -exit scripts/handoff_check.tcl > "$log" 2>&1 || true
    if grep -q '^handoff_check: PASS' "$log" || ! grep -qF "$message" "$log"; then
        echo "handoff_bad_views: $name was not failed with '$message' (log $log)"
        status=1
    else
        echo "handoff_bad_views: $name failed: $(grep -F "$message" "$log" | head -1)"
    fi
}

bad_copy shift_case ${design}_shift.sdc
sed 's/^set_case_analysis 1 \[get_ports scan_en\]$/set_case_analysis 0 [get_ports scan_en]/' \
    "$source_dir/${design}_shift.sdc" > "$work/shift_case/${design}_shift.sdc"
expect_fail shift_case shift "does not hold scan_en at 1"

bad_copy chain_gap $design.scan_chains.txt
sed '2d' "$source_dir/$design.scan_chains.txt" > "$work/chain_gap/$design.scan_chains.txt"
expect_fail chain_gap func "flops of the netlist are on no chain"

bad_copy ideal_clocks $design.sdc
grep -v '^set_propagated_clock' "$source_dir/$design.sdc" > "$work/ideal_clocks/$design.sdc"
expect_fail ideal_clocks func "is not propagated"

exit $status
