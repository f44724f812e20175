# Timer sessions of the flat checks, sourced by their scripts

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tile_run=${TILE_SIGNOFF:-build/signoff/sma_tile}
top_run=${TOP_SIGNOFF:-build/signoff/sma_top}
threads=${CHECK_THREADS:-4}

passed=0
failed=0
judge() {
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1  $2"
}

# Say when a sign-off run holds another layout than the flow's final one
compare_layout() {
  local run=$1
  local def=$2
  if [ -s "$run/layout/final.def" ] && [ -s "$def" ] && ! cmp -s "$run/layout/final.def" "$def"; then
    echo "NOTE  $run/layout/final.def differs from $def: the figures below are of the sign-off run's layout"
  fi
}

# Run one session of a check script and take over its verdicts: SCRIPT LEVEL MODE CORNER LOG
run_session() {
  local script=$1
  local level=$2
  local mode=$3
  local corner=$4
  local log=$5
  mkdir -p "$(dirname "$log")"
  echo "session $level $mode $corner, log in $log"
  : > "$log"
  CORNER=$corner MODE=$mode LEVEL=$level \
    TILE_NETLIST=$tile_run/layout/final.v TILE_SPEF=$tile_run/parasitics/$corner.spef \
    TOP_NETLIST=$top_run/layout/final.v TOP_SPEF=$top_run/parasitics/$corner.spef \
    REPORT_DIR=$(dirname "$log") \
    sta -no_splash -exit -threads "$threads" "$script" > "$log" 2>&1 &
  local session=$!
  tail -n +1 -f --pid=$session "$log" 2> /dev/null |
    grep --line-buffered -v -E '^(PASS|FAIL)  |^[0-9]+ passed|^Warning' | sed -u 's/^/  /'
  wait $session
  local status=$?
  while read -r verdict rest; do
    judge "$verdict" "$rest"
  done < <(grep -E '^(PASS|FAIL)  ' "$log")
  if ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    judge FAIL "$level $mode $corner session: ended without a verdict (exit status $status), see $log"
    grep -m 3 -E '^Error' "$log" | sed 's/^/    /'
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}
