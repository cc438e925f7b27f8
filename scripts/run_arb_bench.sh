#!/usr/bin/env bash
# ============================================================
# run_arb_bench.sh
# Bank arbiter bench of the base and stepping B
# ============================================================

# Runs tb/tce_bank_arb_b_tb.sv on the base arbiter with STEPPING_B at 0 and
# on the stepping B arbiter with STEPPING_B at 1, at 4, 6 and 8 lanes. With
# --fault it runs the stepping B rules on the base arbiter, which must fail.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/arb-bench}
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
fi

bash "$root/eco/stepping_b/apply.sh" "$build/stepping_b" > /dev/null || exit 1

run() {
  local name=$1 rtl=$2 stepping=$3 lanes=$4
  local list=$build/$name.f
  printf '%s\n' "$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$root/tb/macros/fakeram_256x128.v" \
    "$rtl/tce_clock_gate.sv" "$rtl/tce_sram_256x128.sv" "$rtl/tce_bank_arb.sv" \
    "$root/tb/tce_bank_arb_b_tb.sv" > "$list"
  bash "$root/tools/lane_bench.sh" "$list" tce_bank_arb_b_tb 1 \
    -G STEPPING_B="$stepping" -G LANES="$lanes" > "$build/$name.log" 2>&1
  local status=$?
  printf 'arb_bench: %-24s exit %d  %s\n' "$name" "$status" "$(grep -m1 '^ARB ' "$build/$name.log")"
  return $status
}

mkdir -p "$build"
if [ $fault -eq 1 ]; then
  run fault_base_as_b "$root/rtl" 1 8
  status=$?
  if [ $status -eq 0 ] || ! grep -q "^ARB FAIL" "$build/fault_base_as_b.log"; then
    echo "arb_bench: the stepping B rules did not fail on the base arbiter's grants"
    exit 1
  fi
  echo "arb_bench: the stepping B rules failed on the base arbiter, as they must"
  exit 0
fi

failed=0
for lanes in 4 6 8; do
  run "base_$lanes" "$root/rtl" 0 "$lanes" || failed=1
  run "stepping_b_$lanes" "$build/stepping_b/rtl" 1 "$lanes" || failed=1
done
exit $failed
