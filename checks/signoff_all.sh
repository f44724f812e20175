#!/usr/bin/env bash
# Every level to GDS, signed off, then the project's own checks

set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one step and judge it by its exit status
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name"
  fi
}

# Build the tile and sign it off before the top, which reads its views
step tile-layout make tile-final tile-views
step tile-signoff signoff run signoff/sma_tile.toml --out build/signoff/sma_tile
step top-layout make top-final top-gds
step top-signoff signoff run signoff/sma_top.toml --out build/signoff/sma_top

# Own checks of what the sign-off command does not measure
for check in scan-shift reset-x vt-mix clock-tree flat-timing outline; do
  step "$check" make "$check"
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
