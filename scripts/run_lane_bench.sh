#!/usr/bin/env bash
# ============================================================
# run_lane_bench.sh
# Lane unit bench and cycle model runs
# ============================================================

set -u

usage() {
  cat <<'EOF'
usage: scripts/run_lane_bench.sh [--self] [--seeds "1 2 3 4"] [--verilator]
       scripts/run_lane_bench.sh --cycle-model [--lanes "6 8 4"] [--seeds "1 2 3 4"]
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lane-model}
seeds="1 2 3 4"
lanes_list="6 8 4"
self=0
cycle_model=0
verilator=0

while [ $# -gt 0 ]; do
  case "$1" in
    --self)        self=1 ;;
    --seeds)       seeds=$2; shift ;;
    --lanes)       lanes_list=$2; shift ;;
    --cycle-model) cycle_model=1 ;;
    --verilator)   verilator=1 ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage; exit 2 ;;
  esac
  shift
done

cd "$root" || exit 2
mkdir -p "$build"
failures=0

# ------------------------------------------------------------
# Input files
# ------------------------------------------------------------

required="tools/lane_bench.sh model/tce_lane_model.sv"
if [ $cycle_model -eq 1 ]; then
  required="$required model/tce_cycle_model.sv"
else
  required="$required tb/tce_lane_tb.f tb/tce_lane_tb.sv"
  [ $self -eq 1 ] || required="$required rtl/tce_lane.sv"
fi
for file in $required; do
  if [ ! -f "$file" ]; then
    echo "lane bench: FAIL, $file is missing"
    failures=$((failures + 1))
  fi
done
[ $failures -eq 0 ] || exit 1

# ------------------------------------------------------------
# Cycle model
# ------------------------------------------------------------

# The goal applies to the first LANES of the list, the slice's chosen size.
if [ $cycle_model -eq 1 ]; then
  files=$build/cycle_model.f
  printf '%s\n' model/tce_lane_model.sv model/tce_cycle_model.sv > "$files"
  goal_lanes=${lanes_list%% *}

  for lanes in $lanes_list; do
    figures=""
    for seed in $seeds; do
      log=$build/cycle_model_lanes${lanes}_seed$seed.log
      timeout 600 tools/lane_bench.sh "$files" tce_cycle_model "$seed" -GLANES="$lanes" > "$log" 2>&1
      status=$?
      figure=$(sed -n 's/^FIGURE merge_ids_per_lane_cycle //p' "$log")
      if [ $status -ne 0 ] || ! grep -q "MODEL PASS" "$log" || [ -z "$figure" ]; then
        echo "cycle model LANES $lanes seed $seed: FAIL (exit $status, see $log)"
        failures=$((failures + 1))
        continue
      fi
      if [ "$lanes" = "$goal_lanes" ] && awk -v value="$figure" 'BEGIN { exit !(value < 3.6) }'; then
        echo "cycle model LANES $lanes seed $seed: FAIL, $figure is below the goal of 3.6"
        failures=$((failures + 1))
      fi
      figures="$figures $figure"
    done
    mean=$(echo "$figures" | awk '{ for (i = 1; i <= NF; i++) sum += $i; if (NF) printf "%.2f", sum / NF }')
    echo "cycle model LANES $lanes, seeds $seeds:$figures, mean $mean"
  done

  [ $failures -eq 0 ] && echo "cycle model: PASS" || echo "cycle model: FAIL ($failures runs)"
  exit $((failures > 0))
fi

# ------------------------------------------------------------
# Lane bench
# ------------------------------------------------------------

defines=""
target="RTL lane"
if [ $self -eq 1 ]; then
  defines="-DTCE_LANE_BENCH_SELF"
  target="lane model"
fi
echo "lane bench: $target against the lane model, seeds $seeds"

check() {
  if [ "$3" -eq 0 ] && grep -q "BENCH PASS" "$4"; then
    echo "$1 seed $2: PASS  $(grep -m 1 "results" "$4")"
  else
    echo "$1 seed $2: FAIL (exit $3, see $4)"
    grep -m 3 -iE "error|BENCH FAIL" "$4"
    failures=$((failures + 1))
  fi
}

for seed in $seeds; do
  log=$build/bench_seed$seed.log
  timeout 600 tools/lane_bench.sh tb/tce_lane_tb.f tb "$seed" $defines > "$log" 2>&1
  check "simulator" "$seed" $? "$log"
done

# Verilator build, since sign-off runs benches there
if [ $verilator -eq 1 ]; then
  work=$build/verilator
  rm -rf "$work"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 $defines --top-module tb \
       -f tb/tce_lane_tb.f -Mdir "$work" > "$build/verilator_build.log" 2>&1; then
    for seed in $seeds; do
      log=$build/verilator_seed$seed.log
      timeout 600 "$work/Vtb" +seed="$seed" > "$log" 2>&1
      check "verilator" "$seed" $? "$log"
    done
  else
    echo "verilator build: FAIL (see $build/verilator_build.log)"
    failures=$((failures + 1))
  fi
fi

[ $failures -eq 0 ] && echo "lane bench: PASS" || echo "lane bench: FAIL ($failures runs)"
exit $((failures > 0))
