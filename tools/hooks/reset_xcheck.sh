#!/usr/bin/env bash
# Four-state reset run in the simulator
# Arguments: file list, top module, work folder
set -euo pipefail
file_list=$1
top=$2
work=$3
mkdir -p "$work"

# Start every register at X, which is the simulator's default; two threads at most
exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads 2 --build-threads 2 --cache "$work/cache"
