#!/usr/bin/env bash
# Formal miter of a changed port against its release 1.0 form

set -u
cd "$(dirname "$0")/.."
port=${1:?give the port: activation or result_fifo}
current=${CURRENT:-rtl/sma_top_$port.sv}
mode=${MODE:-prove}
depth=${DEPTH:-2}
time_limit=${TIME_LIMIT:-600}
work=${WORK:-build/port_miter}
name=$port
release=checks/release_1_0/sma_top_${port}_r10.sv
miter=checks/port_miter_$port.sv
start_file=checks/port_miter_start.sv

# Fail when a tool or an input is missing
for tool in sby yosys yices-smt2; do
  command -v "$tool" >/dev/null || { echo "FAIL  miter $name: missing tool $tool"; exit 1; }
done
for file in rtl/sma_pkg.sv "$current" "$release" "$miter" "$start_file"; do
  [ -f "$file" ] || { echo "FAIL  miter $name: missing file $file"; exit 1; }
done

# Write the job. The checks inside both forms state what their surroundings must do, and are
# removed, so the miter holds for every input sequence after the first cycle.
mkdir -p "$work"
job=$work/$name.sby
cat > "$job" <<JOB
[options]
mode $mode
depth $depth

[engines]
${ENGINE:-smtbmc yices}

[script]
read_slang --top port_miter_$port sma_pkg.sv $(basename "$current") $(basename "$release") $(basename "$miter") $(basename "$start_file")
select -count t:\$check
select -set miter_checks t:\$check a:src=port_miter_* %i
select -count @miter_checks
chformal -remove t:\$check @miter_checks %d
prep -top port_miter_$port

[files]
rtl/sma_pkg.sv
$current
$release
$miter
$start_file
JOB

# Prove the job or find a difference
echo "miter $name: $mode to depth $depth, $current against $release"
start=$SECONDS
timeout "$time_limit" sby -f "$job" > "$work/$name.log" 2>&1
status=$?
seconds=$((SECONDS - start))
grep -E 'summary|DONE' "$work/$name.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //'

# Count the checks, and fail a miter that kept none of its own
counts=($(sed -n -E 's/^([0-9]+) objects\.$/\1/p' "$work/$name/model/design.log"))
if [ ${#counts[@]} -ne 2 ] || [ "${counts[1]}" -eq 0 ]; then
  echo "FAIL  miter $name: no model with the miter's own checks, see $work/$name.log"
  exit 1
fi
echo "miter $name: ${counts[1]} assertions and assumptions of the miter kept, $((counts[0] - counts[1])) of the two forms removed"

# Judge the run: only a whole proof passes
if [ $status -eq 124 ]; then
  echo "FAIL  miter $name: no answer within $time_limit s"
  exit 1
fi
if [ "$mode" = prove ] && [ $status -eq 0 ] && grep -q 'successful proof by k-induction' "$work/$name.log"; then
  echo "PASS  miter $name: every output equal, proved by induction of depth $depth in $seconds s"
  exit 0
fi
if [ "$mode" = bmc ] && [ $status -eq 0 ]; then
  echo "FAIL  miter $name: bounded proof only, no difference in $depth cycles ($seconds s)"
  exit 1
fi

# Name the first failing assertion by its source line and cycle
failed=$(grep -m 1 -o 'failed assertion .*' "$work/$name.log" \
  | sed -n -E 's/.* at ([^ ]*):([0-9]+)\.[0-9]+-[0-9.]+( step ([0-9]+))?$/\1 \2 \4/p')
where=
if [ -n "$failed" ]; then
  read -r file line cycle <<< "$failed"
  source=$miter
  [ "$file" = "$(basename "$start_file")" ] && source=$start_file
  where=", ${cycle:+in cycle $cycle, }$(sed -n "${line}p" "$source" | sed 's/^ *//')"
fi
if grep -q 'BMC failed' "$work/$name.log"; then
  echo "FAIL  miter $name: the forms differ after reset$where ($seconds s)"
elif grep -q 'returned FAIL for induction' "$work/$name.log"; then
  echo "FAIL  miter $name: induction of depth $depth does not close$where ($seconds s)"
else
  echo "FAIL  miter $name: no proof, sby exit $status ($seconds s)"
fi
exit 1
