#!/usr/bin/env bash
# ============================================================
# top_bench.sh
# Top-level testbench at a chosen LANES, run by Poppy
# ============================================================

# The testbench sets no time unit, and its delays go down to 1 ps. The second
# top takes LANES and sets it in the design.
exec poppy sim -f "$1" --top tce_tb --top tce_tb_lanes -GLANES="$2" --timescale 1ps/1ps \
  --seed "$3" +seed="$3" --threads 1 "${@:4}"
