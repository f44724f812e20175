#!/usr/bin/env bash
# Setup and hold of the top, flat across the hierarchy, and the clock
# arrival at every flop under each mode's constraints. LEVEL=sma_tile
# times the tile alone.

set -u
cd "$(dirname "$0")/.."
work=${WORK:-build/checks/flat_timing}
source checks/sta_sessions.sh

echo "flat timing from $tile_run and $top_run"
compare_layout "$tile_run" build/sma_tile/final.def
compare_layout "$top_run" build/sma_top/final.def
for mode in ${MODES:-func shift}; do
  for corner in ${CORNERS:-SS FF}; do
    run_session checks/flat_timing.tcl "${LEVEL:-sma_top}" "$mode" "$corner" "$work/$mode/$corner/sta.log"
  done
done
finish
