#!/usr/bin/env bash
# Every level to GDS, signed off, then the project's own checks. Steps
# that do not depend on each other run side by side, each with its own log.

set -u
cd "$(dirname "$0")/.."
logs=build/signoff_all
# With RECORD=1 the sign-off runs write their figures to runs/signoff.csv,
# which the record check then holds later runs to
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
rm -rf "$logs"
mkdir -p "$logs"
source checks/steps.sh

# Run one step in the background, its output in its own log; its verdict
# is its exit status, written beside the log
start() {
  local name=$1
  shift
  echo "=== $name: $* (log in $logs/$name.log)"
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status" ) &
}

# Wait for the steps started so far and judge each
finish_steps() {
  wait
  local name
  for name in "$@"; do
    local status
    status=$(cat "$logs/$name.status" 2> /dev/null || echo missing)
    judge "$name" "$status" "$logs/$name.log" " (exit status $status)" 5
  done
}

# The tile first, since the top reads its views; then the tile's sign-off
# beside the top's layout, and the top's sign-off after both
start tile-layout make tile-final tile-views
finish_steps tile-layout
start tile-signoff signoff run signoff/sma_tile.toml --out build/signoff/sma_tile "${record[@]}"
start top-layout make top-final top-gds views
finish_steps tile-signoff top-layout
start top-signoff signoff run signoff/sma_top.toml --out build/signoff/sma_top "${record[@]}"
finish_steps top-signoff

# The committed feed points must be the final DEF's
start feed-points make top-feed-points-check
finish_steps feed-points

# Own checks of what the sign-off command does not measure: the short ones
# one after another, the two flat timer checks side by side
for check in scan-shift reset-x vt-mix outline port-timing; do
  start "$check" make "$check"
  finish_steps "$check"
done
start clock-tree make clock-tree
start flat-timing make flat-timing

# The top's drop with the chip's last VDD strap 40 um below the north
# edge; the sign-off run above has the VSS strap there
start top-ir-vdd signoff run signoff/sma_top_vdd_north.toml --only ir --out build/signoff/sma_top_vdd_north
finish_steps clock-tree flat-timing top-ir-vdd

# Vt mix and timing of both final databases, for the hand-off
start vt-timing-report make vt-timing-report
finish_steps vt-timing-report

summarize
