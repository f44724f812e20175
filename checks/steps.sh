# Step verdicts of the check runners

passed=0
failed=0
failures=()

# Count a step by its exit status, and show the end of its log when it
# failed: judge NAME STATUS LOG NOTE LINES
judge() {
  local name=$1 status=$2 log=$3 note=$4 lines=$5
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name$note"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name$note, last lines of $log:"
    tail -n "$lines" "$log" | sed 's/^/    /'
  fi
}

# Print the failed steps and the counts, and fail when a step failed
summarize() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
