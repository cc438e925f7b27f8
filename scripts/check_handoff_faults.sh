#!/usr/bin/env bash
# ============================================================
# check_handoff_faults.sh
# Hand-off checks on their kept bad inputs
# ============================================================

set -u
cd "$(dirname "$0")/.."

cases=tests/cases/handoff
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
misses=0
runs=0

# Arguments: expected exit, text that a FAIL line must hold, check arguments
expect() {
  local status=$1 text=$2
  shift 2
  runs=$((runs + 1))
  python3 scripts/check_handoff.py "$@" > "$work/log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "miss: exit $got, not $status: $*"
    misses=$((misses + 1))
  elif [ -n "$text" ] && ! grep -q "FAIL.*$text" "$work/log"; then
    echo "miss: no failure on '$text': $*"
    misses=$((misses + 1))
  else
    echo "ok: exit $got${text:+ on '$text'}: ${*:1:4}"
  fi
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

top_options=(--closed-edges north east --supply-layers M8 M9 --open-layers M1 M2 M3 M4 --cell-lefs "$cells")

python3 scripts/handoff_lef.py $cases/abstract.lef $cases/block.def "$work/block.lef" \
  --supply-layers M8 M9 --open-layers M1 M2 M3 M4 || { echo "miss: the abstract could not be processed"; exit 1; }

expect 0 "" lef handoff_case "$work/block.lef" $cases/block.def --netlist $cases/block.v "${top_options[@]}"
expect 1 "obstructions on M2 over the keep-out" \
  lef handoff_case $cases/abstract.lef $cases/block.def "${top_options[@]}"
expect 1 "pin shapes on M8" \
  lef handoff_case $cases/abstract.lef $cases/block.def "${top_options[@]}"
expect 1 "shapes of the DEF below M5 in the keep-out" \
  lef handoff_case "$work/block.lef" $cases/keepout.def "${top_options[@]}"
expect 1 "instances in the keep-out" \
  lef handoff_case "$work/block.lef" $cases/keepout.def "${top_options[@]}"
expect 1 "signal pins on the north edge" \
  lef handoff_case $cases/north_pin.lef $cases/north_pin.def "${top_options[@]}"
expect 1 "differ in layer" \
  lef handoff_case $cases/pin_layer.lef $cases/block.def "${top_options[@]}"

# ------------------------------------------------------------
# Timing view
# ------------------------------------------------------------

lib_options=(--lef "$work/block.lef" --report $cases/report.json --clocks clk)

expect 0 "" lib handoff_case --lib typical=$cases/block_typical.lib --lib fast=$cases/block_fast.lib "${lib_options[@]}"
expect 1 "clk tree" lib handoff_case --lib fast=$cases/slow_as_fast.lib "${lib_options[@]}"
expect 1 "fast mean lies nearest to the typical and fast view" \
  lib handoff_case --lib typical=$cases/block_typical.lib --lib fast=$cases/block_typical.lib "${lib_options[@]}"
expect 1 "without their arc" lib handoff_case --lib fast=$cases/no_arc.lib "${lib_options[@]}"
expect 1 "no sign-off report" lib handoff_case --lib fast=$cases/block_fast.lib \
  --lef "$work/block.lef" --report $cases/missing_report.json --clocks clk

echo "handoff-faults: $((runs - misses)) passed, $misses failed"
test $misses -eq 0
