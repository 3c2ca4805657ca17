#!/bin/bash
set -u -o pipefail

fail() {
  echo "four_state: FAIL, $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
source_tree=$(cd "${1:-$root}" 2> /dev/null && pwd) || fail "no source tree at $1"
work=$root/build/own_checks/four_state
mkdir -p "$work"
rm -f "$work/four_state.vvp"

# SOURCES
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not on PATH"
files=$(python3 -c '
import json, sys
print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))
' "$source_tree") || fail "no file list in $source_tree/design.json"
for model in tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v tests/cases/four_state_tb.v; do
  test -s "$root/$model" || fail "$model is missing"
  files="$files $root/$model"
done

# COMPILE
# Icarus warns about every constant select in an always_comb and every $error in
# an always_ff. Those lines only stay in the log.
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" $files > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log" | grep -v "cannot be synthesized in an always_ff" | head -40
if [ $status -ne 0 ] || [ ! -s "$work/four_state.vvp" ]; then
  fail "the RTL does not compile in Icarus (log in $work/compile.log)"
fi

# SIMULATE
# RTL assertions fire on the first edges after power-up, before the reset
# synchronisers hold a known value. Only messages after the release count.
timeout 600 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
awk '/^four_state: resets released/ { released = 1 } released && /ERROR|FATAL/' "$work/run.log" > "$work/errors.log"
grep "^four_state:" "$work/run.log"
head -40 "$work/errors.log"
if [ $status -eq 124 ]; then
  fail "the simulation timed out"
fi
if [ $status -ne 0 ] || ! grep -q "^four_state: PASS" "$work/run.log"; then
  fail "see $work/run.log"
fi
if [ -s "$work/errors.log" ]; then
  fail "an RTL assertion failed after the reset"
fi
