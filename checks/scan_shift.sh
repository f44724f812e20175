#!/usr/bin/env bash
# Scan shift simulation of a level's netlist

set -u
cd "$(dirname "$0")/.."

level=${1:-sma_tile}
tile_netlist=${TILE_NETLIST:-build/sma_tile/final.v}
tile_chains=${TILE_CHAINS:-build/sma_tile/chains.txt}
top_netlist=${TOP_NETLIST:-build/sma_top/final.v}
top_chains=${TOP_CHAINS:-build/sma_top/chains.txt}
work=${WORK:-build/checks/scan_shift/$level}
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
memory_model=tb/models/fakeram7_256x32.sv

passed=0
failed=0
judge() {
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  echo "$1  $2"
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

case $level in
  sma_tile) netlists=("$tile_netlist"); chain_files=("$tile_chains") ;;
  sma_top) netlists=("$top_netlist" "$tile_netlist"); chain_files=("$top_chains" "$tile_chains") ;;
  *) judge FAIL "level: unknown level $level"; finish ;;
esac

# Check the inputs
echo "scan shift of $level in $work"
missing=0
for file in "${netlists[@]}" "${chain_files[@]}"; do
  if [ ! -s "$file" ]; then
    judge FAIL "input $file: missing or empty"
    missing=1
  fi
done
[ $missing -eq 0 ] || finish
rm -rf "$work"
mkdir -p "$work"

# Read each chain file: chain, length and exactly that many flops a line
read_chains() {
  awk -v file="$1" '
    /^#/ || NF == 0 { next }
    $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || NF - 2 != $2 {
      printf "unparsed line %d of %s: %s\n", FNR, file, substr($0, 1, 80) > "/dev/stderr"
      bad = 1
      next
    }
    { if ($1 in length_of) duplicate = 1; length_of[$1] = $2 }
    END {
      for (chain = 0; chain < 8; chain++) {
        if (!(chain in length_of)) { printf "chain %d missing in %s\n", chain, file > "/dev/stderr"; bad = 1 }
        else print chain, length_of[chain]
      }
      if (duplicate) { printf "a chain is listed twice in %s\n", file > "/dev/stderr"; bad = 1 }
      exit bad
    }' "$1"
}
echo "reading the chain files"
if ! read_chains "${chain_files[0]}" > "$work/chains_first.txt" 2> "$work/chains.err"; then
  judge FAIL "chain file ${chain_files[0]}: $(head -n 1 "$work/chains.err")"
  finish
fi
if [ "$level" = sma_tile ]; then
  cp "$work/chains_first.txt" "$work/lengths.txt"
else
  if ! read_chains "${chain_files[1]}" > "$work/chains_tile.txt" 2> "$work/chains.err"; then
    judge FAIL "chain file ${chain_files[1]}: $(head -n 1 "$work/chains.err")"
    finish
  fi
  # Tile k's chains pass the top's ports 8k+8 to 8k+15 unchanged
  {
    cat "$work/chains_first.txt"
    for tile in $(seq 0 15); do
      awk -v base=$((8 * tile + 8)) '{ print base + $1, $2 }' "$work/chains_tile.txt"
    done
  } > "$work/lengths.txt"
fi
judge PASS "chain files: $(wc -l < "$work/lengths.txt") chains, $(awk '{ total += $2 } END { print total }' "$work/lengths.txt") flops in all"

# Write cell models from the Liberty of every Vt
echo "writing cell models from Liberty"
libraries=()
for flavour in RVT LVT SLVT; do
  for release in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib SIMPLE_${flavour}_SS_nldm_211120.lib.gz; do
    library=$library_dir/asap7sc7p5t_$release
    if [ ! -s "$library" ]; then
      judge FAIL "cell models: $library missing"
      finish
    fi
    libraries+=("$library")
  done
done
script=""
for library in "${libraries[@]}"; do script+="read_liberty -ignore_miss_func $library; "; done
if ! yosys -q -p "$script write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1; then
  judge FAIL "cell models: Liberty could not be read, see $work/cells.log"
  finish
fi

# Leave out the unconnected taps, fill and decap, and give any that remain
# an empty model
echo "copying the netlists without taps and fill"
copies=()
for index in "${!netlists[@]}"; do
  copy=$work/netlist_$index.v
  grep -v -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\( *\) *; *$' "${netlists[$index]}" > "$copy"
  copies+=("$copy")
done

# Build the tile once as a block of its own under the top: flat, its
# sixteen copies kept Verilator busy for over half an hour
hierarchy=()
if [ "$level" = sma_top ]; then
  hierarchy=(--hierarchical)
  awk '/^module sma_tile[ (]/ { found = 1 }
       { print }
       found == 1 && /\);/ { print " /*verilator hier_block*/"; found = 2 }' "${copies[1]}" > "$work/tile_block.v"
  copies[1]=$work/tile_block.v
fi
grep -h -o -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "${copies[@]}" | sort -u |
  awk '{ printf "module %s ();\nendmodule\n", $1 }' > "$work/physical.v"

# Build the testbench on the netlists
echo "building the simulation of ${netlists[*]}"
defines=()
extra=()
if [ "$level" = sma_top ]; then
  defines=(-DTOP_LEVEL)
  extra=("$memory_model")
fi
start=$SECONDS
if ! verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique "${hierarchy[@]}" "${defines[@]}" -Mdir "$work/obj" -o scan_shift_tb \
    checks/scan_shift_tb.sv checks/clock_gate_models.v "$work/cells.v" "$work/physical.v" \
    "${copies[@]}" "${extra[@]}" > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log"
  judge FAIL "build: the simulation did not build, see $work/build.log"
  finish
fi
echo "built in $((SECONDS - start)) s"

# Shift from a random start and judge every chain
: > "$work/run.log"
"$work/obj/scan_shift_tb" +lengths="$work/lengths.txt" +verilator+seed+1 +verilator+rand+reset+2 \
  > "$work/run.log" 2>&1 &
simulation=$!
tail -n +1 -f --pid=$simulation "$work/run.log" | grep --line-buffered -v -E '^(PASS|FAIL)  |^[0-9]+ passed|^- '
wait $simulation
status=$?
while read -r verdict rest; do
  judge "$verdict" "$rest"
done < <(grep -E '^(PASS|FAIL)  ' "$work/run.log")
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
chains=$(wc -l < "$work/lengths.txt")
if [ $status -ne 0 ] && [ "$failed" -eq 0 ]; then
  judge FAIL "simulation: exit status $status, see $work/run.log"
elif [ -z "$summary" ]; then
  judge FAIL "simulation: ended without judging the chains, see $work/run.log"
elif [ "$(grep -c -E '^(PASS|FAIL)  chain [0-9]+:' "$work/run.log")" -ne "$chains" ]; then
  judge FAIL "simulation: judged $(grep -c -E '^(PASS|FAIL)  chain' "$work/run.log") of $chains chains"
fi
finish
