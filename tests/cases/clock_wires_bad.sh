#!/usr/bin/env bash
# Runs scripts/clock_wires.tcl on two bad inputs and fails unless the check fails on each:
#   1. the revision's database with the wires of three clock nets routed again (removed and
#      drawn one track to the side),
#   2. a revision database that does not exist.
# Usage: tests/cases/clock_wires_bad.sh START_DB END_DB WORK_DIR
set -euo pipefail
start=$1
end=$2
work=$3
mkdir -p "$work"
status=0

cat > "$work/bad.tcl" <<TCL
source eco/wires.tcl
read_db $end
set moved 0
foreach net [[ord::get_db_block] getNets] {
  if {[\$net getSigType] ne "CLOCK" || [\$net getWire] eq "NULL"} {
    continue
  }
  set tokens [lmap token [wire_tokens [\$net getWire]] {
    if {[lindex \$token 0] in {point point_ext}} {
      lset token 2 [expr {[lindex \$token 2] + 36}]
    }
    set token
  }]
  odb::dbWire_destroy [\$net getWire]
  copy_wire \$tokens \$net
  if {[incr moved] == 3} {
    break
  }
}
write_db $work/rerouted_clock.odb
TCL
openroad -exit -no_init -log "$work/bad.log" "$work/bad.tcl" > /dev/null

expect_fail() {
    local name=$1 database=$2 message=$3
    local log=$work/$name.log
    WIRES_START=$start WIRES_END=$database openroad -exit -no_init -log "$log" scripts/clock_wires.tcl > /dev/null 2>&1 || true
    if grep -q '^clock_wires: PASS' "$log" || ! grep -qF "$message" "$log"; then
        echo "clock_wires_bad: $name was not failed with '$message' (log $log)"
        status=1
    else
        echo "clock_wires_bad: $name failed as expected: $(grep -F "$message" "$log" | head -1)"
    fi
}

expect_fail rerouted_clock "$work/rerouted_clock.odb" "3 with wires changed"
expect_fail missing "$work/missing.odb" "WIRES_END is not set or its database is missing"
exit $status
