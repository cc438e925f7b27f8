#!/usr/bin/env bash
# ============================================================
# ci.sh
# Steps of continuous integration with a tally
# ============================================================
set -uo pipefail

cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
ci_start=$SECONDS

# A step passes on exit 0, or is open when signoff/pending lists it as
# ci_NAME; an expected failure passes on exit 1 alone. Each step leaves its
# result in build/ci/NAME.result for the tally.
run_step() {
  local expect=$1 name=$2
  shift 2
  local log=build/ci/$name.log
  local start=$SECONDS
  "$@" >"$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local result
  if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -eq 1 ]; }; then
    result=passed
    echo "ci: $name passed in $seconds s"
  elif grep -q "^ci_$name " signoff/pending 2>/dev/null; then
    result=open
    echo "ci: $name OPEN (exit $status) in $seconds s, listed in signoff/pending:"
    grep "^ci_$name " signoff/pending
  else
    result=failed
    echo "ci: $name FAILED (exit $status, expected $expect) in $seconds s, last lines of $log:"
    tail -n 40 "$log"
  fi
  grep -h -E "^(SIGNOFF|BENCH|FAIL|OPEN) |FIGURE |check_[a-z]*: " "$log" | tail -n 12 || true
  echo "$result $seconds" > "build/ci/$name.result"
}

step()       { run_step pass "$@"; }
fault_step() { run_step fail "$@"; }

# ------------------------------------------------------------
# Lane 1: mutants (4 threads)
# ------------------------------------------------------------

lane_mutants() {
  step mutants_top        signoff run signoff/tce_top.toml -j 4 --only mutants --out build/signoff/tce_top.mutants
  step mutants_slice      signoff run signoff/tce_slice.toml -j 4 --only mutants --out build/signoff/tce_slice.mutants
}

# ------------------------------------------------------------
# Lane 2: function (2 threads)
# ------------------------------------------------------------

lane_function() {
  step bench_slice        signoff run signoff/tce_slice.toml -j 2 --only lock,design,bench --out build/signoff/tce_slice.bench
  step bench_top          signoff run signoff/tce_top.toml -j 2 --only lock,design,bench --out build/signoff/tce_top.bench
  step coverage_slice     signoff run signoff/tce_slice.toml -j 2 --only coverage --out build/signoff/tce_slice.coverage
  step coverage_top       signoff run signoff/tce_top.toml -j 2 --only coverage --out build/signoff/tce_top.coverage
  step lane_bench         bash scripts/run_lane_bench.sh
  step cycle_model        make cycle-model
  step xprop              bash scripts/check_xprop.sh
  step lanes_id           make lanes-id
  step arb_bench          make arb-bench
  step arb_bench_fault make arb-bench-fault
}

# ------------------------------------------------------------
# Lane 3: layout at full size and its checks (8 threads)
# ------------------------------------------------------------

# The stepping B slice ECO starts from the routed base slice and runs beside
# the top's flow, at the thread counts of the release build.
lane_layout() {
  step slice_flow         make slice-final THREADS=8
  step slice_views        make slice-views THREADS=8
  step slice_figures      python3 scripts/check_flow.py tce_slice build/tce_slice/flow/logs/asap7/tce_slice/base --stage 6_report
  fault_step flow_fault   python3 scripts/check_flow.py tce_slice tests/cases/check_flow/logs --pending tests/cases/check_flow/pending
  step slice_b_flow       make slice-b-final THREADS=4 &
  step top_flow           make top-final THREADS=8
  wait
  step top_figures        python3 scripts/check_flow.py tce_top build/tce_top/flow/logs/asap7/tce_top/base --stage 6_report
  step equivalence_slice  make equivalence-slice
  step equivalence_b      make equivalence-slice-b
  step equivalence_b_fault make equivalence-slice-b-fault
  step slice_b_frozen     signoff run signoff/tce_slice_b.toml -j 4 --only frozen,equiv --out build/signoff/tce_slice-b.eco
  step early_slice        signoff run signoff/tce_slice.toml -j 4 --early build/tce_slice/place/tce_slice.def --out build/signoff/tce_slice.early
  step early_top          signoff run signoff/tce_top.toml -j 4 --early build/tce_top/place/tce_top.def --out build/signoff/tce_top.early
  step floorplan          make check-floorplan
  step floorplan_faults make check-floorplan-faults
  step scan               make scan
  step scan_faults        make scan-faults
  step equivalence_final  make equivalence-slice-final
  step equivalence_fault  make equivalence-slice-final-fault
  step equivalence_top    make equivalence-top-final
  step equivalence_top_fault make equivalence-top-final-fault
}

lane_mutants &
lane_function &
lane_layout &
wait

# ------------------------------------------------------------
# Tally
# ------------------------------------------------------------

passed=0
open=0
failed=0
failures=()
for file in build/ci/*.result; do
  [ -e "$file" ] || continue
  name=$(basename "$file" .result)
  read -r result _ < "$file"
  case $result in
    passed) passed=$((passed + 1)) ;;
    open)   open=$((open + 1)) ;;
    *)      failed=$((failed + 1)); failures+=("$name") ;;
  esac
done

# A step that left no result crashed its lane
expected=33
counted=$((passed + open + failed))
if [ "$counted" -ne "$expected" ]; then
  failed=$((failed + expected - counted))
  failures+=("$((expected - counted)) without a result")
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $open open, $failed failed, wall time $(( (SECONDS - ci_start) / 60 )) min"
[ "$failed" -eq 0 ] && [ $((passed + open)) -gt 0 ]
