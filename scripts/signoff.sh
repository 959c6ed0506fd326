#!/usr/bin/env bash
# Full build and sign-off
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

# Pass only on SIGNOFF PASS, and keep the log
signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  grep -q '^SIGNOFF PASS' "$log"
}

mkdir -p build/logs

# Build the tile, its views and the top, each make at the top level of the shell
step tile-gds make tile-gds
step tile-views make tile-views
step top-gds make top-gds top-sources top-views
step bumps cmp build/fpc_top/bump_sources.toml signoff/fpc_top_bumps.toml

# Sign off the tile, then the top, with the shift workload of each
step signoff-tile signoff_step build/logs/signoff_tile.log run signoff/fpc_tile.toml
step signoff-tile-shift signoff_step build/logs/signoff_tile_shift.log run signoff/fpc_tile_shift.toml \
  --only power,ir --out build/signoff/fpc_tile_shift
step signoff-top signoff_step build/logs/signoff_top.log run signoff/fpc_top.toml
step signoff-top-shift signoff_step build/logs/signoff_top_shift.log run signoff/fpc_top_shift.toml \
  --only power,ir --out build/signoff/fpc_top_shift

# The project's own checks on the final layouts
step tile-check make tile-check-final
step top-check make top-check-final
step flat-timing make flat-timing
step scan-sim make scan-sim
step fourstate bash scripts/fourstate.sh

echo "signoff: ${passed} passed, ${failed} failed${failures[*]:+: ${failures[*]}}"
[[ $failed -eq 0 ]]
