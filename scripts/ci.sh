#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ${name}: FAILED after $((SECONDS - start)) s"
  fi
}

# Keep a verdict line, since signoff exits 0 on OPEN and PARTIAL
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [[ $status -eq 0 ]] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

step model python3 -m pytest -q tests/test_model.py
step clocking bash scripts/clocking_test.sh
step function signoff_step build/ci/function.log run signoff/fpc_top.toml --only lock,design,bench,mutants --out build/signoff/ci_function
step tile-function signoff_step build/ci/tile_function.log run signoff/fpc_tile.toml --only lock,design --out build/signoff/ci_tile_function
step tile-flow make tile-gpl THREADS=8
step tile-early signoff_step build/ci/tile_early.log run signoff/fpc_tile.toml --early build/fpc_tile/3_gpl.odb
step tile-floorplan make check-floorplan
step top-early signoff_step build/ci/top_early.log run signoff/fpc_top.toml --early build/fpc_top/1_synth.v

for name in "${failures[@]}"; do
  echo "failed step: ${name}"
done
echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 ]]
