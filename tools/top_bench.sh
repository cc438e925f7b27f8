#!/usr/bin/env bash
# ============================================================
# top_bench.sh
# Top-level testbench at a chosen LANES, run by Poppy
# ============================================================

# The testbench sets no time unit, and its delays go down to 1 ps. The design
# takes its lanes from TCE_LANES, and the second top is told the same value.
exec poppy sim -f "$1" --top tce_tb --top tce_tb_lanes -DTCE_LANES="$2" -GLANES="$2" --timescale 1ps/1ps \
  --seed "$3" +seed="$3" --threads 1 "${@:4}"
