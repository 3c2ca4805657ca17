#!/usr/bin/env bash
# Runs scripts/frozen_supply.tcl with a database as the start and fails unless the check passes
# on an unchanged copy of it and fails on each bad input:
#   1. one macro moved by one placement site,
#   2. one macro turned (mirrored about its vertical axis, or back to R0),
#   3. one VDD strap on M8 shortened by 1 um,
#   4. a database cut short,
#   5. a database that does not exist.
# Usage: tests/cases/frozen_supply_bad.sh DATABASE WORK_DIR
set -euo pipefail
database=$1
work=$2
mkdir -p "$work"
status=0

# Each change is undone before the next, so that every bad database differs in one place.
cat > "$work/bad.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
write_db $work/unchanged.odb

foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    set macro \$inst
    break
  }
}

# A FIRM instance refuses to move, so the macro is PLACED while it is changed.
lassign [\$macro getOrigin] x y
set status [\$macro getPlacementStatus]
set orient [\$macro getOrient]
\$macro setPlacementStatus PLACED
set site [[[lindex [\$block getRows] 0] getSite] getWidth]
\$macro setOrigin [expr {\$x + \$site}] \$y
\$macro setPlacementStatus \$status
write_db $work/moved_macro.odb

\$macro setPlacementStatus PLACED
\$macro setOrient [expr {\$orient eq "R0" ? "MY" : "R0"}]
\$macro setOrigin \$x \$y
\$macro setPlacementStatus \$status
write_db $work/turned_macro.odb

\$macro setPlacementStatus PLACED
\$macro setOrient \$orient
\$macro setOrigin \$x \$y
\$macro setPlacementStatus \$status

set strap {}
foreach swire [[\$block findNet VDD] getSWires] {
  foreach box [\$swire getWires] {
    if {![\$box isVia] && [[\$box getTechLayer] getName] eq "M8"} {
      set strap \$box
      break
    }
  }
  if {\$strap ne ""} {
    break
  }
}
set layer [\$strap getTechLayer]
set type [\$strap getWireShapeType]
set corners [list [\$strap xMin] [\$strap yMin] [\$strap xMax] [\$strap yMax]]
set micron [\$block getDbUnitsPerMicron]
if {[\$strap getDX] > [\$strap getDY]} {
  lset corners 2 [expr {[lindex \$corners 2] - \$micron}]
} else {
  lset corners 3 [expr {[lindex \$corners 3] - \$micron}]
}
odb::dbSBox_destroy \$strap
odb::dbSBox_create \$swire \$layer {*}\$corners \$type
write_db $work/shortened_strap.odb
TCL
openroad -exit -no_init -threads 4 -log "$work/bad.log" "$work/bad.tcl" > /dev/null
head -c 1000000 "$work/unchanged.odb" > "$work/cut_short.odb"

run_check() {
    local name=$1 end=$2
    FROZEN_START=$database FROZEN_END=$end openroad -exit -no_init -threads 4 -log "$work/$name.log" \
      scripts/frozen_supply.tcl > /dev/null 2>&1
}

if run_check unchanged "$work/unchanged.odb" && grep -q '^frozen_supply: PASS' "$work/unchanged.log"; then
    echo "frozen_supply_bad: unchanged passed as expected: $(grep '^frozen_supply: PASS' "$work/unchanged.log")"
else
    echo "frozen_supply_bad: unchanged did not pass (log $work/unchanged.log)"
    status=1
fi

expect_fail() {
    local name=$1 end=$2 message=$3
    local log=$work/$name.log
    if run_check "$name" "$end" || grep -q '^frozen_supply: PASS' "$log" || ! grep -qF "$message" "$log"; then
        echo "frozen_supply_bad: $name was not failed with '$message' (log $log)"
        status=1
    else
        echo "frozen_supply_bad: $name failed as expected: $(grep -F "$message" "$log" | head -1)"
    fi
}

expect_fail moved_macro "$work/moved_macro.odb" "FAIL, 1 macros and 0 special shapes differ"
expect_fail turned_macro "$work/turned_macro.odb" "FAIL, 1 macros and 0 special shapes differ"
expect_fail shortened_strap "$work/shortened_strap.odb" "FAIL, 0 macros and 2 special shapes differ"
expect_fail cut_short "$work/cut_short.odb" "cannot be read or holds no design"
expect_fail missing "$work/missing.odb" "FROZEN_END is not set or its database is missing"
exit $status
