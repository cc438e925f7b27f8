#!/usr/bin/env bash
# ============================================================
# run_xprop.sh
# Four-state reset check run by Poppy
# ============================================================

set -u

files=$1
seed=$2
work=$3

mkdir -p "$work"
cd "$work" || exit 2
poppy sim -f "$files" --top tce_xprop_tb --timescale 1ps/1ps --threads 2 --seed "$seed"
