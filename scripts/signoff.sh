#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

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
step tile-clock make tile-clock-report
step top-check make top-check-final
step flat-timing make flat-timing
step scan-sim make scan-sim
step fourstate bash scripts/fourstate.sh

# Hand-off views, and their constraints read back against sign-off's slack
step handoff make handoff
step handoff-check make handoff-check

finish_steps "signoff: "
