#!/usr/bin/env bash
# Floorplan and scan checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/../.."

OPENROAD=${OPENROAD:-openroad}
TILE_DB=${TILE_DB:-build/fpc_tile/3_place.odb}
TOP_DB=${TOP_DB:-build/fpc_top/3_place.odb}
TOP_FLOORPLAN=${TOP_FLOORPLAN:-build/fpc_top/2_floorplan.odb}
WORK=${WORK:-build/checks}
TILE_SETTINGS=flow/fpc_tile_settings.mk
TOP_SETTINGS=flow/top.mk

passed=0
failed=0
mkdir -p "$WORK"

# Copy the good inputs, since the flow may rewrite them during the test
for input in TILE_DB TOP_DB TOP_FLOORPLAN; do
  copy=$WORK/good_$(basename "$(dirname "${!input}")")_$(basename "${!input}")
  if ! cp "${!input}" "$copy"; then
    echo "cannot copy ${!input}"
    echo "0 passed, 1 failed"
    exit 1
  fi
  printf -v "$input" '%s' "$copy"
done

# Run a level's check on a database and settings file, keeping its log and status
run_check() {
  local level=$1 database=$2 settings=$3 log=$4
  if [[ $level == tile ]]; then
    $OPENROAD -python -exit -threads 2 scripts/check_floorplan.py "$database" "$settings" > "$log" 2>&1
  else
    $OPENROAD -python -exit -threads 2 scripts/check_top_floorplan.py "$database" "$settings" "$TOP_FLOORPLAN" > "$log" 2>&1
  fi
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
  local name=$1 level=$2 pattern=$3 log=$4
  local good=$WORK/${level}_good.log
  if grep -qE "$pattern" "$good"; then
    verdict "$name" failed "the good input already matches '$pattern'"
  elif ! grep -qE "$pattern" "$log"; then
    verdict "$name" failed "the bad input does not match '$pattern', see $log"
  elif [[ $(cat "$log.status") == 0 ]]; then
    verdict "$name" failed "the check exits 0 on the bad input"
  else
    verdict "$name" passed "$(grep -m1 -E "$pattern" "$log")"
  fi
}

# Make a bad database from the good one and check it
bad_database() {
  local name=$1 level=$2 pattern=$3
  local good=$TILE_DB settings=$TILE_SETTINGS
  if [[ $level == top ]]; then
    good=$TOP_DB
    settings=$TOP_SETTINGS
  fi
  echo "=== ${name}"
  if ! $OPENROAD -python -exit -threads 2 tests/checks/make_bad.py "$name" "$good" "$WORK/$name.odb" \
      > "$WORK/$name.make.log" 2>&1; then
    verdict "$name" failed "no bad database, see $WORK/$name.make.log"
    return
  fi
  grep "^make_bad" "$WORK/$name.make.log" | head -3
  run_check "$level" "$WORK/$name.odb" "$settings" "$WORK/$name.log"
  judge "$name" "$level" "$pattern" "$WORK/$name.log"

  # Drop the bad database, which the log describes
  rm -f "$WORK/$name.odb"
}

# Check the good database with a bad settings file
bad_settings() {
  local name=$1 level=$2 pattern=$3 settings=$4
  local good=$TILE_DB
  [[ $level == top ]] && good=$TOP_DB
  echo "=== ${name}"
  run_check "$level" "$good" "$settings" "$WORK/$name.log"
  judge "$name" "$level" "$pattern" "$WORK/$name.log"
}

# Check the good databases
for level in tile top; do
  database=$TILE_DB
  settings=$TILE_SETTINGS
  if [[ $level == top ]]; then
    database=$TOP_DB
    settings=$TOP_SETTINGS
  fi
  echo "=== ${level} good input: $database"
  run_check "$level" "$database" "$settings" "$WORK/${level}_good.log"
  grep -E "^(ok|FAIL|note) " "$WORK/${level}_good.log" | awk '{ key = $1 " " $2 } seen[key]++ < 1'
  if ! grep -qE "^check_(top_)?floorplan: [0-9]+ ok" "$WORK/${level}_good.log"; then
    verdict "$level-good" failed "the check did not finish, see $WORK/${level}_good.log"
  fi
done

# Tile
bad_database tile-utilization tile '^FAIL utilization: [0-9.]+% of the core is outside'
bad_database tile-pin-sides tile '^FAIL pin sides: rec_valid is on the north side'
bad_database tile-pin-windows tile '^FAIL pin windows: xbus_in\[0\] at x = [0-9.]+ um is not on the outer 40%'
bad_database tile-layers tile '^FAIL layers: pin clk on M7'
sed 's/^TILE_SIGNAL_LAYERS.*/TILE_SIGNAL_LAYERS = M2-M7/' $TILE_SETTINGS > "$WORK/tile_layers.mk"
bad_settings tile-layer-settings tile '^FAIL layers: TILE_SIGNAL_LAYERS = M2-M7' "$WORK/tile_layers.mk"
bad_database tile-slvt tile '^FAIL slvt: .* not under 28%'
bad_database tile-region tile '^FAIL region: bus register .* outside xbus_region'
bad_database tile-blockage tile '^FAIL keep-outs: blockage at'
bad_database tile-density tile '^FAIL keep-outs: strip density'
bad_database tile-chains tile '^FAIL chains: chains of [0-9]+ to [0-9]+ flops differ by'
grep -v '^TILE_CHAINS' $TILE_SETTINGS > "$WORK/tile_no_chains.mk"
bad_settings tile-settings-missing tile '^FAIL .* sets no TILE_CHAINS' "$WORK/tile_no_chains.mk"
echo "=== tile-database-missing"
run_check tile "$WORK/missing.odb" $TILE_SETTINGS "$WORK/tile-database-missing.log"
judge tile-database-missing tile '^FAIL cannot read' "$WORK/tile-database-missing.log"

# Top
bad_database top-tiles top '^FAIL tiles: missing u_tile_e3'
bad_database top-orientation top '^FAIL orientation: u_tile_e0 is R0, not MY'
bad_database top-arrangement top '^FAIL arrangement: row 2: u_tile_w2 and u_tile_e2 are not level'
bad_database top-spine top '^FAIL spine: the columns overlap'
bad_database top-channels top '^FAIL channels: channel above u_tile_w0 is 12.000 um'
bad_database top-pin-sides top '^FAIL pin sides: s_fail_tvalid is on the north edge'
bad_database top-bus-pins top '^FAIL bus pins: xbus_w_in\[0\] at'
bad_database top-stream-pins top '^FAIL stream pins: m_result_tvalid lies'
bad_database top-layers top '^FAIL layers: pin s_fail_tvalid on M8'
sed 's/^TOP_SIGNAL_LAYERS.*/TOP_SIGNAL_LAYERS := M2-M8/' $TOP_SETTINGS > "$WORK/top_layers.mk"
bad_settings top-layer-settings top '^FAIL layers: TOP_SIGNAL_LAYERS = M2-M8' "$WORK/top_layers.mk"
bad_database top-slvt top '^FAIL slvt: .* not under 28%'
bad_database top-taps top '^FAIL taps: u_tap_row2 at'
bad_database top-regions top '^FAIL regions: u_spine_row1\..* outside region spine_row1'

# The top's own chains are inserted late; until then the good database is their failing input
if grep -q '^ok   chains' "$WORK/top_good.log"; then
  bad_database top-chains top '^FAIL chains: chains of [0-9]+ to [0-9]+ flops differ by'
elif grep -q '^FAIL chains: chain 64 ' "$WORK/top_good.log"; then
  verdict top-chains passed "no chains in the top yet, the good input fails: $(grep -m1 '^FAIL chains' "$WORK/top_good.log")"
else
  verdict top-chains failed "the top's chain check neither passes nor fails on the good input"
fi

echo "${passed} passed, ${failed} failed"
[[ $failed -eq 0 ]]
