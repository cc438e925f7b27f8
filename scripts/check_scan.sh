#!/usr/bin/env bash
# ============================================================
# check_scan.sh
# Scan shift simulation of a layout netlist
# ============================================================

set -u

usage() {
  echo "usage: scripts/check_scan.sh [--fault FILE] [--slice DIR] [--margin N] slice|top LAYOUT.def|LAYOUT.odb"
}

root=$(cd "$(dirname "$0")/.." && pwd)
fault=""
slice_run=""
margin=256

while [ $# -gt 0 ]; do
  case "$1" in
    --fault)   fault=$(realpath -e "$2") || exit 2; shift ;;
    --slice)   slice_run=$(realpath -e "$2") || exit 2; shift ;;
    --margin)  margin=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*)        usage; exit 2 ;;
    *)         break ;;
  esac
  shift
done
[ $# -eq 2 ] || { usage; exit 2; }

case "$1" in
  slice|tce_slice) level=tce_slice ;;
  top|tce_top)     level=tce_top ;;
  *)               usage; exit 2 ;;
esac
layout=$(realpath -e "$2") || exit 2

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD_DIR:-$root/build/scan-sim}
run=$build/$level${fault:+.$(basename "${fault%.*}")}
slice_run=${slice_run:-$build/tce_slice}
rm -rf "$run"
mkdir -p "$run"

# A database can be read only by the program that wrote it, which
# LAYOUT_TOOL names. A DEF is read by OpenROAD.
layout_tool=${LAYOUT_TOOL:-openroad}

# ------------------------------------------------------------
# Netlist and chain walk
# ------------------------------------------------------------

if [ "$level" = tce_top ]; then
  for file in "$slice_run/netlist.v" "$slice_run/chains.txt" "$slice_run/cells.txt"; do
    [ -f "$file" ] || { echo "check_scan: no $file, run the slice first"; exit 2; }
  done
  export SCAN_SLICE_CHAINS=$slice_run/chains.txt
  export SCAN_SLICE_LEF=${SLICE_LEF:-$root/build/tce_slice/views/tce_slice.lef}
fi

start=$SECONDS
SCAN_LEVEL=$level SCAN_LAYOUT=$layout SCAN_OUT=$run SCAN_FAULT=$fault \
  $layout_tool -exit "$root/scripts/scan_netlist.tcl" > "$run/netlist.log" 2>&1
walk=$?
grep -E "^Scan (chain|flops|walk)" "$run/netlist.log"
if [ $walk -ne 0 ]; then
  if grep -q "^Scan walk FAIL" "$run/netlist.log"; then
    echo "scan: FAIL (chain walk of $layout)"
    exit 1
  fi
  tail -5 "$run/netlist.log"
  echo "scan: FAIL (no netlist, see $run/netlist.log)"
  exit 2
fi
echo "scan: netlist and walk in $((SECONDS - start)) s"

# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------

cells=$run/cells.txt
if [ "$level" = tce_top ]; then
  sort -u "$run/cells.txt" "$slice_run/cells.txt" > "$run/cells_all.txt"
  cells=$run/cells_all.txt
fi
tclsh "$root/scripts/scan_cells.tcl" "$cells" "$run/cells.v" > "$run/cells.log" 2>&1 \
  || { cat "$run/cells.log"; echo "scan: FAIL (no cell models)"; exit 2; }

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

files=$run/files.f
{
  echo "$root/tb/tce_scan_tb.sv"
  echo "$run/cells.v"
  ls "$root"/tb/macros/*.v
  echo "$run/netlist.v"
  [ "$level" = tce_top ] && echo "$slice_run/netlist.v"
} > "$files"

defines=()
[ "$level" = tce_top ] && defines=(+define+TCE_SCAN_TOP)

start=$SECONDS
timeout 1800 "$root/tools/scan_sim.sh" "$files" "$run/sim" "${defines[@]}" \
  +chains="$run/chains.txt" +margin="$margin" > "$run/sim.log" 2>&1
status=$?
grep -E "^(Scan shift|chain )" "$run/sim.log"

if [ $status -eq 0 ] && grep -q "^SCAN PASS" "$run/sim.log"; then
  echo "scan: PASS in $((SECONDS - start)) s  $(grep "^SCAN PASS" "$run/sim.log")"
  exit 0
elif grep -q "SCAN FAIL" "$run/sim.log"; then
  echo "scan: FAIL in $((SECONDS - start)) s  $(grep -o "SCAN FAIL.*" "$run/sim.log" | head -1)"
  exit 1
fi
grep -m 8 -iE "error" "$run/sim.log"
echo "scan: FAIL (simulation did not finish, exit $status, see $run/sim.log)"
exit 2
