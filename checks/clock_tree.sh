#!/usr/bin/env bash
# Clock tree of a level, flat across the hierarchy

set -u
cd "$(dirname "$0")/.."
level=${1:-sma_top}
work=${WORK:-build/checks/clock_tree/$level}
source checks/sta_sessions.sh

echo "clock tree of $level from $tile_run and $top_run"
compare_layout "$tile_run" build/sma_tile/final.def
[ "$level" = sma_top ] && compare_layout "$top_run" build/sma_top/final.def
for corner in ${CORNERS:-SS FF}; do
  run_session checks/clock_tree.tcl "$level" func "$corner" "$work/$corner/sta.log"
done
finish
