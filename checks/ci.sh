#!/usr/bin/env bash
# Checks of every landing, each judged on its own

set -u
cd "$(dirname "$0")/.."
source checks/steps.sh
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step, keep its log and judge it by its exit status
step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  "$@" > "$log" 2>&1
  judge "$name" $? "$log" " ($((SECONDS - start)) s)" 25
}

step tools make -s tools-present
step model make -s model
step cases make -s cases-unchanged
step port-miter make -s port-miter
step port-miter-fails make -s port-miter-fault
step port-lockstep make -s port-lockstep
step port-lockstep-fails make -s port-lockstep-fault
step lock signoff lock
step function-top signoff run signoff/sma_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top
step function-tile signoff run signoff/sma_tile.toml --only lock,design,bench --out build/signoff/ci-tile
step tile-placed make -s tile-place
step tile-equivalence make -s tile-equivalence
step tile-floorplan make -s tile-floorplan-check
step floorplan-check-fails make -s floorplan-check-fault
step early-tile signoff run signoff/sma_tile.toml --early build/sma_tile/placed.def --out build/signoff/ci-early-tile
step tile-views make -s tile-views
step top-synthesis make -s top-synth
step early-top signoff run signoff/sma_top.toml --early build/sma_top/synth/sma_top.v --out build/signoff/ci-early-top

summarize
