#!/usr/bin/env bash
# Outline of the final tile and top

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile_def=${TILE_DEF:-build/sma_tile/final.def}
top_def=${TOP_DEF:-build/sma_top/final.def}
tile_lef=${TILE_LEF:-build/sma_tile/views/sma_tile.lef}
work=${WORK:-build/checks/outline}
mkdir -p "$work"

passed=0
failed=0
judge() {
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1  $2"
}

# Read one level's DEF in OpenROAD and take over its verdicts
check_level() {
  local level=$1
  local def=$2
  local log=$work/$level.log
  echo "outline of $level from $def"
  LEVEL=$level DEF=$def TILE_LEF=$tile_lef openroad -no_splash -exit -threads 4 checks/outline.tcl > "$log" 2>&1
  local status=$?
  grep -E '^  ' "$log"
  while read -r verdict rest; do
    judge "$verdict" "$rest"
  done < <(grep -E '^(PASS|FAIL)  ' "$log")
  if ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    judge FAIL "$level: ended without a verdict (exit status $status), see $log"
    grep -m 3 -E '^Error|^\[ERROR' "$log" | sed 's/^/    /'
  fi
}

check_level sma_tile "$tile_def"
check_level sma_top "$top_def"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
