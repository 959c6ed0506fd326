# Step helpers for ci.sh and signoff.sh

passed=0
failed=0
failures=()

# Count a step from its exit status
count_step() {
  local name=$1 status=$2 start=$3
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ${name}: FAILED after $((SECONDS - start)) s"
  fi
}

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  local status=0
  "$@" || status=$?
  count_step "$name" "$status" "$start"
}

# Run a step in the background, with its output in build/logs/step_NAME.out; wait_steps counts it
background_names=()
background_pids=()
background_starts=()
step_background() {
  local name=$1
  shift
  echo "=== ${name}: started in the background: $*"
  mkdir -p build/logs
  "$@" > "build/logs/step_${name}.out" 2>&1 &
  background_names+=("$name")
  background_pids+=($!)
  background_starts+=($SECONDS)
}

# Wait for every background step, show the end of its output and count it
wait_steps() {
  local index status
  for index in "${!background_pids[@]}"; do
    status=0
    wait "${background_pids[$index]}" || status=$?
    tail -5 "build/logs/step_${background_names[$index]}.out"
    count_step "${background_names[$index]}" "$status" "${background_starts[$index]}"
  done
  background_names=()
  background_pids=()
  background_starts=()
}

# Run signoff and keep its log. signoff exits 0 on OPEN and PARTIAL too, so the
# step passes only on a verdict line named in SIGNOFF_VERDICTS.
SIGNOFF_VERDICTS=${SIGNOFF_VERDICTS:-PASS}
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [[ $status -eq 0 ]] && grep -qE "^SIGNOFF (${SIGNOFF_VERDICTS// /|})" "$log"
}

# Run signoff on some checks alone (--only), which gives SIGNOFF PARTIAL at best: the step
# passes on a PARTIAL verdict that names no failed check, and on each named check's PASS line
signoff_only_step() {
  local log=$1 only=$2
  shift 2
  signoff "$@" --only "$only" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [[ $status -eq 0 ]] || return 1
  grep -qE "^SIGNOFF PARTIAL" "$log" || return 1
  ! grep -E "^SIGNOFF " "$log" | grep -q "failed:" || return 1
  local check
  for check in ${only//,/ }; do
    grep -qE "^PASS +${check} " "$log" || return 1
  done
}

# List the failed steps and give the count as the last line
finish_steps() {
  local label=$1
  for name in "${failures[@]}"; do
    echo "failed step: ${name}"
  done
  echo "${label}${passed} passed, ${failed} failed"
  [[ $failed -eq 0 ]]
}
