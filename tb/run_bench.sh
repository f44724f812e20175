#!/usr/bin/env bash
# Build the testbench and run every test

set -u
cd "$(dirname "$0")/.."
build=build/bench
mkdir -p "$build"

# Build once
echo "building the testbench in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module sma_tb -f tb/sma_tb.f \
    -Mdir "$build/obj" -o sma_tb > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

runs=(
  "+test=workload"
  "+test=peak"
  "+test=dense"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=reset"
  "+test=reset1"
  "+test=layer"
  "+test=requant"
  # Start every register and memory bit at 1
  "+test=requant +verilator+rand+reset+1"
)

# Run each test and judge its last line. The simulator's closing report lines start with a
# dash and are skipped.
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s%N)
  "$build/obj/sma_tb" $run +period_ns=0.889 > "$log" 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-38s %s %4d.%d s  %s\n' "$name" "$verdict" $((tenths / 10)) $((tenths % 10)) "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 4 -E 'ERROR|Error|hung' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
