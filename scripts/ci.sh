#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh
SIGNOFF_VERDICTS="PASS OPEN PARTIAL"

mkdir -p build/ci

step model python3 -m pytest -q tests/test_model.py tests/test_model_clear.py
step clocking bash scripts/clocking_test.sh
step fourstate make fourstate

# Run the function checks beside the flow, since both take minutes
echo "=== function: started in the background, log build/ci/function.log"
function_start=$SECONDS
( signoff_step build/ci/function.log run signoff/fpc_top.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_function > /dev/null 2>&1; echo $? > build/ci/function.status ) &
function_job=$!

step tile-lock signoff_step build/ci/tile_lock.log run signoff/fpc_tile.toml --only lock,design --out build/signoff/ci_tile_function
step tile-flow make tile-place
step tile-early signoff_step build/ci/tile_early.log run signoff/fpc_tile.toml --early build/fpc_tile/3_place.odb
step tile-floorplan make tile-check
step top-synth make top-synth
step top-early signoff_step build/ci/top_early.log run signoff/fpc_top.toml --early build/fpc_top/1_synth.v

# Collect the function checks
wait $function_job
cat build/ci/function.log
count_step function "$(cat build/ci/function.status 2>/dev/null || echo 1)" "$function_start"

finish_steps ""
