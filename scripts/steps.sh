# Steps of the landing and sign-off scripts

passed=0
failed=0
failures=()

# run one step and keep its log
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
}

# print the tally and fail if any step failed
finish() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
