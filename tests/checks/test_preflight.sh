#!/usr/bin/env bash
# Preflight check on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

WORK=${WORK:-build/checks/preflight}
passed=0
failed=0
mkdir -p "$WORK"

# Run the preflight check with some variables changed, keeping its log and status
run_preflight() {
  local log=$1
  shift
  env "$@" bash scripts/preflight.sh > "$log" 2>&1
  echo $? > "$log.status"
}

# Count one case
verdict() {
  local name=$1 result=$2 text=$3
  if [[ $result == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "case ${name}: ${result}, ${text}"
}

# Judge a bad input: the pattern is absent from the good log, present in the bad one, and the check exits non-zero
judge() {
  local name=$1 pattern=$2 log=$WORK/$1.log
  if grep -qE "$pattern" "$WORK/good.log"; then
    verdict "$name" failed "the good input already matches '$pattern'"
  elif ! grep -qE "$pattern" "$log"; then
    verdict "$name" failed "the bad input does not match '$pattern', see $log"
  elif [[ $(cat "$log.status") == 0 ]]; then
    verdict "$name" failed "the check exits 0 on the bad input"
  else
    verdict "$name" passed "$(grep -m1 -E "$pattern" "$log" | sed 's/^ *//')"
  fi
}

# A PATH without one tool: each folder that holds it is replaced by links to everything else in it
path_without() {
  local name=$1 folder entry shadow result=""
  local -a folders
  IFS=: read -r -a folders <<< "$PATH"
  for folder in "${folders[@]}"; do
    if [[ -e $folder/$name ]]; then
      shadow=$WORK/without_${name}${folder//\//_}
      mkdir -p "$shadow"
      for entry in "$folder"/*; do
        [[ $(basename "$entry") == "$name" ]] || ln -sf "$entry" "$shadow/"
      done
      folder=$(readlink -f "$shadow")
    fi
    result+="${result:+:}$folder"
  done
  echo "$result"
}

# Check the good setting
echo "=== good"
run_preflight "$WORK/good.log"
grep -E "^preflight: (MISSING|FAIL|PASS)|checks in" "$WORK/good.log"
if [[ $(cat "$WORK/good.log.status") == 0 ]] && grep -q "^preflight: PASS" "$WORK/good.log"; then
  verdict good passed "$(grep -c '^preflight: ok' "$WORK/good.log") checks ok"
else
  verdict good failed "the check does not pass on this machine, see $WORK/good.log"
fi

# Take one tool away
for name in verilator klayout; do
  echo "=== no-$name"
  run_preflight "$WORK/no-$name.log" PATH="$(path_without "$name")"
  judge "no-$name" "^preflight: MISSING tool $name .*not on PATH"
done

# Shadow the picture library with a package that cannot be imported
echo "=== no-matplotlib"
mkdir -p "$WORK/shadow/matplotlib"
echo 'raise ImportError("shadowed for the preflight test")' > "$WORK/shadow/matplotlib/__init__.py"
run_preflight "$WORK/no-matplotlib.log" PYTHONPATH="$(readlink -f "$WORK/shadow")"
judge no-matplotlib "^preflight: MISSING .*hand-off pictures.* module matplotlib"

# Point the flow at a folder without the platform
echo "=== no-platform"
run_preflight "$WORK/no-platform.log" FLOW_HOME="$(readlink -f "$WORK")/no_flow"
judge no-platform "^preflight: MISSING settings: make cannot read"

# Ask for more free space than any disk holds
echo "=== no-space"
run_preflight "$WORK/no-space.log" PREFLIGHT_FREE_GB=1000000
judge no-space "^preflight: MISSING disk: "

echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 ]]
