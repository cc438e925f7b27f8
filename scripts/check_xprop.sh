#!/usr/bin/env bash
# ============================================================
# check_xprop.sh
# Four-state simulation of the top through both resets
# ============================================================

set -u

usage() {
  echo "usage: scripts/check_xprop.sh [--rtl DIR | --patch FILE] [--seeds \"1 2 3\"]"
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
patch_file=""
seeds="1 2 3"

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)     rtl=$(cd "$2" && pwd) || exit 2; shift ;;
    --patch)   patch_file=$(realpath "$2") || exit 2; shift ;;
    --seeds)   seeds=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *)         usage; exit 2 ;;
  esac
  shift
done

build=${BUILD_DIR:-$root/build/xprop}
mkdir -p "$build"

# Patched copy of the RTL
if [ -n "$patch_file" ]; then
  rm -rf "$build/copy"
  mkdir -p "$build/copy"
  cp -r "$root/rtl" "$build/copy/rtl"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$build/copy" -i "$patch_file" || exit 2
  rtl=$build/copy/rtl
fi

# File list
files=$build/xprop.f
{
  echo "$root/tb/tce_xprop_tb.sv"
  ls "$rtl"/*.sv
  ls "$root"/tb/macros/*.v
  echo "$root/tb/cells/ICGx1_ASAP7_75t_L.v"
} > "$files"

# One run a seed through the simulator hook
failures=0
for seed in $seeds; do
  log=$build/seed$seed.log
  timeout 900 "$root/tools/run_xprop.sh" "$files" "$seed" "$build/seed$seed" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^XPROP PASS" "$log"; then
    echo "xprop seed $seed: PASS  $(grep "^XPROP PASS" "$log")"
  else
    echo "xprop seed $seed: FAIL (exit $status, see $log)"
    grep -m 8 -iE "error|XPROP FAIL" "$log"
    failures=$((failures + 1))
  fi
done

if [ $failures -eq 0 ]; then
  echo "xprop: PASS"
else
  echo "xprop: FAIL ($failures runs)"
fi
exit $((failures > 0))
