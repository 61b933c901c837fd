# Steps of the sign-off drivers
# Sourced with log_dir set. SIGNOFF_CORES and SIGNOFF_RECORD come from the
# environment.

mkdir -p "$log_dir"
passed=0
failed=0
failures=()
cores=${SIGNOFF_CORES:-8}
# Record the figures in runs/signoff.csv unless SIGNOFF_RECORD=0
record=(--record)
if [ "${SIGNOFF_RECORD:-1}" = 0 ]; then
  record=()
fi

# Run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start
  start=$(date +%s)
  echo "---- $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "---- $name: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "---- $name: FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
    tail -n 30 "$log"
  fi
}

# Run the sign-off command on one level
# Only SIGNOFF PASS counts; OPEN, with every miss on the pending list, is
# printed but fails the step.
sign_off() {
  local level=$1
  local log
  log=$(mktemp)
  signoff run "signoff/$level.toml" -j "$cores" "${record[@]}" | tee "$log"
  grep -q "^SIGNOFF PASS" "$log"
}

# Print the count of steps, and fail if any did
summary() {
  if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
