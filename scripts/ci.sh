#!/usr/bin/env bash
# ============================================================
# ci.sh
# Steps of continuous integration with a tally
# ============================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -40 "$log"
  fi
  grep -h "^SIGNOFF \|^BENCH \|FIGURE " "$log" | tail -5 || true
}

# ------------------------------------------------------------
# Function
# ------------------------------------------------------------

step bench_slice      signoff run signoff/tce_slice.toml -j 8 --only lock,design,bench --out build/signoff/tce_slice.bench
step bench_top        signoff run signoff/tce_top.toml -j 8 --only lock,design,bench --out build/signoff/tce_top.bench
step lane_bench       bash scripts/run_lane_bench.sh

# ------------------------------------------------------------
# Layout at full size
# ------------------------------------------------------------

step slice_place      make slice-place
step top_place        make top-place
step early_slice      make early-slice
step early_top        make early-top
step check_floorplan  bash scripts/check_floorplan.sh

# ------------------------------------------------------------
# Tally
# ------------------------------------------------------------

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
