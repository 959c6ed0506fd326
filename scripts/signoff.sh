#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/logs

# Install the pictures' packages and check every prerequisite
# The run stops here on a failure, so that a missing tool or module costs seconds rather
# than the hours before the step that needs it.
step python-packages bash scripts/python_packages.sh build/python
step preflight bash scripts/preflight.sh
[[ $failed -eq 0 ]] || { finish_steps "signoff: "; exit 1; }

# Build release 1.0's tile and its views; then sign off the tile and check it while the top is built
# A level's steps run in the order that their inputs allow: the top's sign-off reads the
# tile's report for its levels check, and flat timing reads both sign-off runs' netlists
# and parasitics. Each flow stage runs at its pinned thread count.
step tile-gds make tile-gds
step tile-views make tile-views
step_background signoff-tile signoff_step build/logs/signoff_tile.log run signoff/fpc_tile.toml
step_background signoff-tile-shift signoff_only_step build/logs/signoff_tile_shift.log power,ir run signoff/fpc_tile_shift.toml \
  --out build/signoff/fpc_tile_shift
step_background tile-check make tile-check-final
step_background tile-clock make tile-clock-report

# Build release 1.0's top, then release 1.1's change on its routed database
step top-gds make top-gds top-sources top-views
step bumps cmp build/fpc_top/bump_sources.toml signoff/fpc_top_bumps.toml
step_background top-check make top-check-final
step_background top-clock make top-clock-report
step eco-gds make eco-src eco-synth eco-gds eco-views
wait_steps

# Sign off the changed top with its shift workload and the project's checks on it
# At most one of the top's full sign-off runs goes at a time: each takes about 10 GB with a
# simulator build of 6 GB beside it, and with both of them, the shift run and flat timing
# on 48 GB, the kernel stopped both sign-off runs for want of memory.
step_background signoff-eco-shift signoff_only_step build/logs/signoff_eco_shift.log power,ir run signoff/fpc_top_eco_shift.toml \
  --out build/signoff/fpc_top_eco_shift
step_background eco-check make eco-check-final
step_background eco-lines make eco-lines
step_background fourstate make eco-fourstate
step signoff-eco signoff_step build/logs/signoff_eco.log run signoff/fpc_top_eco.toml
wait_steps

# Flat timing of the changed top with the tile, and the staggered-shift simulation
step_background scan-sim make scan-sim SCAN_SIM_TOP=build/signoff/fpc_top_eco/layout/final.v
step flat-timing make flat-timing FLAT_TOP_DIR=build/signoff/fpc_top_eco
wait_steps

# Hand-off views of release 1.1, and their constraints read back against sign-off's slack,
# with the released top's sign-off beside them
step_background signoff-top signoff_step build/logs/signoff_top.log run signoff/fpc_top.toml
step handoff make handoff
step handoff-check make handoff-check
wait_steps

finish_steps "signoff: "
