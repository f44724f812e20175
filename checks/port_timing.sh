#!/usr/bin/env bash
# Port timing of the top against the neighbours' clock, from its sign-off run

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
top_run=${TOP_SIGNOFF:-build/signoff/sma_top}
work=${WORK:-build/checks/port_timing}
log=$work/sta.log
mkdir -p "$work"
echo "port timing of sma_top from $top_run, log in $log"

# The functional constraints without the port delays and the lines that
# set them up; the check sets its own
sdc=$work/func_without_ports.sdc
grep -v -E '^(set_input_delay|set_output_delay|source /opt/signoff/sdc.tcl|set outside )' \
  constraints/sma_top.func.sdc > "$sdc"
if grep -q -E 'input_delay|output_delay' "$sdc"; then
  echo "FAIL  port timing constraints: port delays left in $sdc"
  exit 1
fi
TOP_NETLIST=$top_run/layout/final.v TOP_SPEF_SS=$top_run/parasitics/SS.spef TOP_SPEF_FF=$top_run/parasitics/FF.spef PORTLESS_SDC=$sdc \
  TILE_VIEWS=${TILE_VIEWS:-build/sma_tile/views} \
  sta -no_splash -exit -threads "${CHECK_THREADS:-4}" checks/port_timing.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|NOTE)  ' "$log"
if ! grep -q -E '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
  echo "FAIL  port timing session: ended without a verdict (exit status $status), see $log"
  grep -m 3 -E '^Error' "$log" | sed 's/^/    /'
  exit 1
fi
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log"
[ "$status" -eq 0 ] && grep -q -E '^[0-9]+ passed, 0 failed$' "$log"
