#!/usr/bin/env bash
# Hand-off constraints against the committed ones

set -u
cd "$(dirname "$0")/.."
source checks/sta_sessions.sh
level=$1
corner=${CORNER:-SS}
handoff=${HANDOFF:-build/handoff/$level}
work=${WORK:-build/checks/views_sdc/$level}
tolerance=${TOLERANCE:-1.0}
modes=${MODES:-func shift}
export LEVEL=$level CORNER=$corner
netlist=build/$level/final.v
[ "$level" = sma_top ] && netlist=build/sma_top/views/sma_top.v
export NETLIST=${NETLIST:-$netlist}
export SPEF=${SPEF:-build/$level/final.spef}
export TILE_LIBERTY=${TILE_LIBERTY:-build/sma_tile/views/sma_tile_$corner.lib}

# Check that every input exists before a session starts
inputs="$NETLIST $SPEF"
for mode in $modes; do
  inputs="$inputs constraints/$level.$mode.sdc $handoff/$level.$mode.sdc"
done
[ "$level" = sma_top ] && inputs="$inputs $TILE_LIBERTY"
for file in $inputs; do
  if [ ! -s "$file" ]; then
    judge FAIL "$level inputs: $file is missing or empty"
    finish
  fi
done

# Time the level once with each constraint file: SESSION SDC
time_level() {
  local session=$1
  local sdc=$2
  mkdir -p "$work/$session"
  echo "session $level $session at $corner with $sdc, log in $work/$session/sta.log"
  WORK=$work/$session SDC=$sdc sta -no_splash -exit -threads "$threads" checks/views_sdc.tcl \
    > "$work/$session/sta.log" 2>&1
  if ! grep -q '^session done' "$work/$session/sta.log"; then
    judge FAIL "$level $session session: ended early, see $work/$session/sta.log"
    grep -m 3 -E '^Error' "$work/$session/sta.log" | sed 's/^/    /'
    return 1
  fi
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/$1/sta.log"
}

for mode in $modes; do
  generated=$handoff/$level.$mode.sdc

  # The hand-off file must read without the arrival procedures
  if grep -n -E '^\s*source\s|/opt/signoff|at_mean_arrival' "$generated"; then
    judge FAIL "$level $mode stands alone: $generated still reads the arrival procedures"
  else
    judge PASS "$level $mode stands alone: $generated sources no file"
  fi

  time_level committed_$mode constraints/$level.$mode.sdc || continue
  time_level handoff_$mode "$generated" || continue
  log=$work/handoff_$mode/sta.log

  # Every name in the hand-off file must match an object
  unmatched=$(sed -n '/^constraints begin/,/^constraints end/p' "$log" | grep -E '^(Warning|Error)')
  if [ -n "$unmatched" ] || [ "$(figure handoff_$mode arrival_procedures)" != 0 ]; then
    judge FAIL "$level $mode names: $(echo "$unmatched" | head -n 3 | paste -s -d ';')"
  else
    judge PASS "$level $mode names: every name matches and the arrival procedures are not loaded"
  fi

  # The same ports must have a delay as under the committed file
  if diff <(grep '^MISSING ' "$work/committed_$mode/sta.log") <(grep '^MISSING ' "$log") > "$work/missing_$mode.diff"; then
    judge PASS "$level $mode port delays: check_setup lists the same $(grep -c '^MISSING ' "$log") lines under both files"
  else
    judge FAIL "$level $mode port delays: check_setup differs, see $work/missing_$mode.diff"
  fi

  # Slack must agree within the tolerance
  for name in setup hold max_inputs max_outputs min_inputs min_outputs; do
    before=$(figure committed_$mode $name)
    after=$(figure handoff_$mode $name)
    verdict=$(awk -v a="$before" -v b="$after" -v t="$tolerance" 'BEGIN {
      if (a !~ /^-?[0-9.e+-]+$/ || b !~ /^-?[0-9.e+-]+$/) {
        printf "%s %s committed, %s hand-off\n", (a == "none" && b == "none") ? "PASS" : "FAIL", \
          (a == "" ? "missing" : a), (b == "" ? "missing" : b); exit }
      d = b - a; if (d < 0) d = -d
      printf "%s %.3f ps committed, %.3f ps hand-off\n", (d <= t) ? "PASS" : "FAIL", a, b }')
    judge "${verdict%% *}" "$level $mode $name at $corner: ${verdict#* }"
  done
done
finish
