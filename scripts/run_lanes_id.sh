#!/usr/bin/env bash
# ============================================================
# run_lanes_id.sh
# ID.LANES against the slices at other LANES
# ============================================================

set -u

usage() {
  echo "usage: scripts/run_lanes_id.sh [--lanes \"4 8\"] [--seed N]"
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lanes-id}
lanes_list="4 8"
seed=1

while [ $# -gt 0 ]; do
  case "$1" in
    --lanes)   lanes_list=$2; shift ;;
    --seed)    seed=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *)         usage; exit 2 ;;
  esac
  shift
done

cd "$root" || exit 2
mkdir -p "$build"

# ------------------------------------------------------------
# File list
# ------------------------------------------------------------

files=$build/bench.f
{
  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["bench"]["files"] + design["files"]))' \
    designs/tce_top.json
  echo tb/tce_tb_lanes.sv
  ls tb/macros/*.v
  echo tb/cells/ICGx1_ASAP7_75t_L.v
} > "$files" || exit 2

# ------------------------------------------------------------
# One run for each LANES
# ------------------------------------------------------------

failures=0
for lanes in $lanes_list; do
  log=$build/lanes$lanes.log
  timeout 600 tools/top_bench.sh "$files" "$lanes" "$seed" +test=lanes_id > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "lanes_id LANES $lanes: PASS  $(grep -m 1 "NOTE ID.LANES" "$log")"
  else
    echo "lanes_id LANES $lanes: FAIL (exit $status, see $log)"
    grep -m 8 -iE "error|BENCH FAIL" "$log"
    failures=$((failures + 1))
  fi
done

[ $failures -eq 0 ] && echo "lanes_id: PASS" || echo "lanes_id: FAIL ($failures runs)"
exit $((failures > 0))
