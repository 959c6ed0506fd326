#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/logs

# Record each level's figures when asked to
record=()
[[ -n ${SIGNOFF_RECORD:-} ]] && record=(--record)

# Install the pictures' packages and check every prerequisite
# The run stops here on a failure, so that a missing tool or module costs seconds rather
# than the hours before the step that needs it.
step python-packages bash scripts/python_packages.sh build/python
step preflight bash scripts/preflight.sh
[[ $failed -eq 0 ]] || { finish_steps "signoff: "; exit 1; }

# Build the tile and its views; then sign off the tile and check it while the top is built
# A level's steps run in the order that their inputs allow: the top's sign-off reads the
# tile's report for its levels check, and flat timing reads both sign-off runs' netlists
# and parasitics. Each flow stage runs at its pinned thread count.
# A level whose flow fails stops the run: its views would come from an earlier stage's
# database, and every later step would judge that.
step tile-gds make tile-gds
[[ $failed -eq 0 ]] || { finish_steps "signoff: "; exit 1; }
step tile-views make tile-views
step_background signoff-tile signoff_step build/logs/signoff_tile.log run signoff/fpc_tile.toml "${record[@]}"
step_background signoff-tile-shift signoff_only_step build/logs/signoff_tile_shift.log power,ir run signoff/fpc_tile_shift.toml \
  --out build/signoff/fpc_tile_shift
step_background tile-check make tile-check-final
step_background tile-clock make tile-clock-report
step_background fourstate make fourstate

# Build the top with the tile's views
step top-gds make top-gds top-sources top-views
[[ $failed -eq 0 ]] || { wait_steps; finish_steps "signoff: "; exit 1; }
step bumps cmp build/fpc_top/bump_sources.toml signoff/fpc_top_bumps.toml
step_background top-check make top-check-final
step_background top-clock make top-clock-report
wait_steps

# Sign off the top with its shift workload
# The top's full sign-off takes about 10 GB with a simulator build of 6 GB beside it, so
# flat timing waits for it.
step_background signoff-top-shift signoff_only_step build/logs/signoff_top_shift.log power,ir run signoff/fpc_top_shift.toml \
  --out build/signoff/fpc_top_shift
step signoff-top signoff_step build/logs/signoff_top.log run signoff/fpc_top.toml "${record[@]}"
wait_steps

# Flat timing of the top with the tile, and the staggered-shift simulation
step_background scan-sim make scan-sim
step flat-timing make flat-timing
wait_steps

# Hand-off views, and their constraints read back against sign-off's slack
step handoff make handoff
step handoff-check make handoff-check

finish_steps "signoff: "
