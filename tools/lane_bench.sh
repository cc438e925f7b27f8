#!/usr/bin/env bash
# ============================================================
# lane_bench.sh
# Lane bench and cycle model run by Poppy
# ============================================================

exec poppy sim -f "$1" --top "$2" --seed "$3" +seed="$3" --threads 1 "${@:4}"
