#!/usr/bin/env bash
# Four-state reset check of the top and the tile RTL

set -u
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
work=${WORK:-build/checks/reset_x}
memory_model=tb/models/fakeram7_256x32.sv

passed=0
failed=0
judge() {
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1  $2"
}

# Simulate one level from unknown registers and judge its log
check_level() {
  local level=$1
  local bench=$2
  shift 2
  local sources=("$@")
  local dir=$work/$level
  local log=$dir/run.log
  rm -rf "$dir"
  mkdir -p "$dir"

  for file in "${sources[@]}" "checks/$bench.sv"; do
    if [ ! -s "$file" ]; then
      judge FAIL "$level input $file: missing or empty"
      return
    fi
  done
  printf '%s\n' "${sources[@]}" "checks/$bench.sv" > "$dir/files.f"

  echo "simulating $level from unknown registers, log in $log"
  make -s --no-print-directory -f tools/checks.mk simulate-four-state SIMULATION_FILES="$dir/files.f" \
    SIMULATION_TOP="$bench" SIMULATION_LOG="$log" > /dev/null 2>&1
  local status=$?
  grep -E '^cycle [0-9]+:|^first |^ports ' "$log" | sed 's/^/  /'

  # Judge the bench's own items
  local items=0
  while read -r verdict rest; do
    judge "$verdict" "$level $rest"
    items=$((items + 1))
  done < <(grep -E '^(PASS|FAIL)  ' "$log")
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$summary" ] || [ "$items" -eq 0 ]; then
    judge FAIL "$level simulation: ended without a verdict (exit status $status), see $log"
    grep -m 5 -i -E 'error|fatal' "$log" | sed 's/^/    /'
    return
  fi

  # Sort the assertions that fired by the time of the reset edge: before it
  # the registers are still unknown, after it every assertion must hold
  local reset_time
  reset_time=$(sed -n -E 's/^cycle [0-9]+: reset sampled low at one edge, time ([0-9]+).*/\1/p' "$log")
  if [ -z "$reset_time" ]; then
    judge FAIL "$level assertions: no reset time in $log"
    return
  fi
  awk -v reset="$reset_time" '
    /^ERROR: / { message = substr($0, 8); next }
    /^ *Time: / && message != "" {
      time = $2 + 0
      if (time <= reset) before[message]++
      else { after[message]++; if (first == "") first = "time " time ": " message }
      message = ""
    }
    END {
      for (m in before) { count_before += before[m]; kinds_before++ }
      for (m in after) { count_after += after[m]; kinds_after++ }
      printf "%d %d %d %d %s\n", count_before + 0, kinds_before + 0, count_after + 0, kinds_after + 0, first
      for (m in before) printf "before %d %s\n", before[m], m > "/dev/stderr"
      for (m in after) printf "after %d %s\n", after[m], m > "/dev/stderr"
    }' "$log" > "$dir/assertions.txt" 2> "$dir/assertions_by_message.txt"
  local count_before kinds_before count_after kinds_after first
  read -r count_before kinds_before count_after kinds_after first < "$dir/assertions.txt"
  if [ "$count_before" -gt 0 ]; then
    echo "NOTE  $level: $count_before assertion failures ($kinds_before kinds) up to the reset edge, while registers are unknown:"
    sed -n 's/^before //p' "$dir/assertions_by_message.txt" | sort -k2 | head -n 8 | sed 's/^/    /'
  fi
  if [ "$count_after" -eq 0 ]; then
    judge PASS "$level assertions: none failed after the reset edge"
  else
    judge FAIL "$level assertions: $count_after failures ($kinds_after kinds) after the reset edge, first at $first"
    sed -n 's/^after //p' "$dir/assertions_by_message.txt" | sort -k2 | head -n 8 | sed 's/^/    /'
  fi
  local errors
  errors=$(grep -c '^ERROR: ' "$log")
  if [ "$status" -ne 0 ] && [ "$errors" -eq 0 ]; then
    judge FAIL "$level simulation: exit status $status with no failed assertion, see $log"
  fi
}

tile_sources=("$rtl/sma_pkg.sv" $(ls "$rtl"/sma_tile*.sv 2> /dev/null))
top_sources=("${tile_sources[@]}" $(ls "$rtl"/sma_top*.sv 2> /dev/null) "$rtl/sma_meta_ram.sv" "$memory_model")

check_level sma_top reset_x_top_tb "${top_sources[@]}"
check_level sma_tile reset_x_tile_tb "${tile_sources[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
