#!/usr/bin/env bash
# ============================================================
# scan_sim.sh
# Scan shift bench run by Poppy
# ============================================================

set -u

files=$1
work=$2

mkdir -p "$work"
cd "$work" || exit 2
exec poppy sim -f "$files" --top tce_scan_tb --timescale 1ns/1ps --threads 2 --build-threads 2 --seed 1 "${@:3}"
