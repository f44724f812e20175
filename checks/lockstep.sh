#!/usr/bin/env bash
# Lockstep run of the current top against release 1.0

set -u
cd "$(dirname "$0")/.."
work=${WORK:-build/lockstep}
stall_percents=${STALL_PERCENTS:-"20 50"}
seeds=${SEEDS:-"1 2 3"}
# Replace one source of the current top by a copy: SUBSTITUTE=FILE:COPY
substitute=${SUBSTITUTE:-}
stop_at_difference=${STOP_AT_DIFFERENCE:-0}

passed=0
failed=0
judge() {
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1  $2"
}

# List the sources: the testbench's own, the release forms and the comparison
rm -rf "$work"
mkdir -p "$work"
files=$work/files.f
{
  while read -r file; do
    if [ -n "$substitute" ] && [ "$file" = "${substitute%%:*}" ]; then
      echo "${substitute#*:}"
    else
      echo "$file"
    fi
  done < tb/sma_tb.f
  echo checks/release_1_0/sma_top_activation_r10.sv
  echo checks/release_1_0/sma_top_result_fifo_r10.sv
  echo checks/release_1_0/sma_top_r10.sv
  echo checks/lockstep.sv
} > "$files"
while read -r file; do
  [ -s "$file" ] || { echo "FAIL  lockstep input $file: missing or empty"; echo "0 passed, 1 failed"; exit 1; }
done < "$files"
if [ -n "$substitute" ]; then
  echo "current top with ${substitute#*:} in place of ${substitute%%:*}"
fi

# Copy the cases with random stalls on every stream. The measured figures and cycle limits
# assume no stalls, so they are taken out of the copies.
for percent in $stall_percents; do
  mkdir -p "$work/cases_$percent"
  cp tests/cases/*.hex "$work/cases_$percent/"
  for settings in "$work/cases_$percent"/*.n.hex; do
    awk -v percent="$percent" '
      / \/\/ stall percent$/ { $1 = sprintf("%x", percent) }
      / \/\/ figure$/ || / \/\/ cycle limit$/ { $1 = "0" }
      { print }' "$settings" > "$settings.new"
    mv "$settings.new" "$settings"
  done
done

# Take the bench's own runs, then each test under stalls with several seeds
tests="workload peak dense stalls reset reset1 layer requant"
runs=("+test=workload" "+test=peak" "+test=dense" "+test=stalls +seed=1" "+test=stalls +seed=2"
      "+test=reset" "+test=reset1" "+test=layer" "+test=requant")
for percent in $stall_percents; do
  for seed in $seeds; do
    for test in $tests; do
      runs+=("+test=$test +seed=$seed +cases=$work/cases_$percent")
    done
  done
done

# Simulate each run in four states and judge it by the bench's verdict and the comparison
echo "${#runs[@]} runs of the release 1.0 top and the current top side by side, logs in $work"
index=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g' -e "s|cases=$work/cases_|stall=|")
  log=$work/run_$index.log
  start=$SECONDS
  make -s --no-print-directory -f tools/checks.mk simulate-four-state SIMULATION_FILES="$files" \
    SIMULATION_TOP=lockstep_tb SIMULATION_LOG="$log" SIMULATION_ARGS="$run" > /dev/null 2>&1
  status=$?
  seconds=$((SECONDS - start))
  compared=$(sed -n -E 's/^LOCKSTEP ([0-9]+) cycles compared, no difference$/\1/p' "$log")

  # Sort the RTL's own assertion messages by top, without their file and line. The current top
  # must fire none. The release 1.0 top's are listed: its window latency assertion reads the
  # reset only as the disable condition does, already released at the edge that leaves it, and
  # fires after a reset of one cycle.
  awk '
    /^ERROR: / { message = substr($0, 8); sub(/^[^ ]*:[0-9]+: /, "", message); next }
    /^ *Time: / && message != "" {
      scope = $4
      if (sub(/^lockstep_tb\.u_bench\.dut\./, "", scope)) print $2, scope, message > "'"$log.current"'"
      else if (sub(/^lockstep_tb\.u_release\./, "", scope)) print $2, scope, message > "'"$log.release"'"
      else print $2, scope, message > "'"$log.bench"'"
      message = ""
    }' "$log"
  touch "$log.current" "$log.release" "$log.bench"
  fired=$(wc -l < "$log.current")
  released=$(wc -l < "$log.release")

  if grep -q '^LOCKSTEP FAIL' "$log"; then
    judge FAIL "$name: the tops differ $(grep -m 1 '^LOCKSTEP FAIL' "$log" | sed 's/^LOCKSTEP FAIL //') ($seconds s)"
    sed -n '/^LOCKSTEP FAIL/,/scan_out/p' "$log" | tail -n +2 | sed 's/^/    /'
    if [ "$stop_at_difference" = 1 ]; then
      break
    fi
  elif [ "$fired" -gt 0 ]; then
    judge FAIL "$name: $fired of the current top's own assertion messages ($seconds s)"
    cut -d ' ' -f 3- "$log.current" | sed -E 's/[0-9]+/N/g' | sort | uniq -c | sed 's/^ */    /'
  elif [ -z "$compared" ] || ! grep -q '^BENCH PASS$' "$log" || [ -s "$log.bench" ] \
      || { [ $status -ne 0 ] && [ "$released" -eq 0 ]; }; then
    judge FAIL "$name: ended without both verdicts (exit status $status), see $log"
    grep -m 4 -E 'ERROR|error|hung|BENCH FAIL' "$log" | sed 's/^/    /'
  elif [ "$released" -gt 0 ]; then
    judge PASS "$name: $compared cycles equal, and $released assertion messages of the release 1.0 top alone ($seconds s)"
    cut -d ' ' -f 3- "$log.release" | sed -E 's/[0-9]+/N/g' | sort | uniq -c | sed 's/^ */    /'
  else
    judge PASS "$name: $compared cycles equal ($seconds s)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
