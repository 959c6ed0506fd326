#!/usr/bin/env bash
# Flat timing across the hierarchy
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [--top-dir DIR] [--block-dir DIR] [--out DIR] [--modes "func ..."] [--corners "SS FF"]
                              [--no-spef] [--ideal-clocks]

Each level's DIR holds layout/final.v and parasitics/CORNER.spef, as sign-off writes them.
LIB_SS and LIB_FF name the Liberty files of each corner, and BLOCK_LIB_SS and BLOCK_LIB_FF the block's
timing views, from which a session of the top alone finds the registers that its port budgets count from
(make flat-timing sets them all).
--no-spef and --ideal-clocks are for trials on placed netlists and never give a sign-off result.
EOF
}

top=${FLAT_TOP:-fpc_top}
block=${FLAT_BLOCK:-fpc_tile}
instances=${FLAT_INSTANCES:-u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3 u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3}
block_clocks=${FLAT_BLOCK_CLOCKS:-clk}
top_dir=${FLAT_TOP_DIR:-build/signoff/$top}
block_dir=${FLAT_BLOCK_DIR:-build/signoff/$block}
out=${FLAT_OUT:-build/flat}
modes=${FLAT_MODES:-func capture shift}
corners=${FLAT_CORNERS:-SS FF}
skew_mode=${FLAT_SKEW_MODE:-func}
skew_corner=${FLAT_SKEW_CORNER:-SS}
skew_clock=${FLAT_SKEW_CLOCK:-clk_core}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
# Cap each session's memory. A session with routed tiles peaks near 15 GB.
memory_gb=${FLAT_MEMORY_GB:-20}
sta=${STA:-sta}
openroad=${OPENROAD:-openroad}

# Drivers without parasitics that are accepted, besides tie cells and outputs without a net
unannotated_limit=${FLAT_UNANNOTATED_LIMIT:-0}

spef=1
propagated=1
while [[ $# -gt 0 ]]; do
  case $1 in
    --top-dir) top_dir=$2; shift 2 ;;
    --block-dir) block_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --no-spef) spef=0; shift ;;
    --ideal-clocks) propagated=0; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "flat: unknown option $1"; usage; exit 2 ;;
  esac
done

# Check every input before the first session starts
missing=0
need() {
  if [[ ! -s $1 ]]; then
    echo "flat: FAIL missing $2: $1"
    missing=$((missing + 1))
  fi
}
command -v "$sta" > /dev/null || { echo "flat: FAIL no $sta on PATH"; missing=$((missing + 1)); }
command -v "$openroad" > /dev/null || { echo "flat: FAIL no $openroad on PATH"; missing=$((missing + 1)); }
need "$top_dir/layout/final.v" "top netlist"
need "$top_dir/layout/final.odb" "top database, for the budget references"
need "$block_dir/layout/final.v" "block netlist"
for corner in $corners; do
  case $corner in
    SS) libs=${LIB_SS:-} ;;
    FF) libs=${LIB_FF:-} ;;
    *) echo "flat: FAIL unknown corner $corner"; missing=$((missing + 1)); continue ;;
  esac
  [[ -n $libs ]] || { echo "flat: FAIL LIB_$corner is empty, run through make flat-timing or set it"; missing=$((missing + 1)); }
  for lib in $libs; do
    need "$lib" "$corner library"
  done
  block_lib_name=BLOCK_LIB_$corner
  [[ $propagated -eq 0 ]] || need "${!block_lib_name:-}" "$corner timing view of the block, for the budget references"
  if [[ $spef -eq 1 ]]; then
    need "$top_dir/parasitics/$corner.spef" "top parasitics"
    need "$block_dir/parasitics/$corner.spef" "block parasitics"
  fi
done
for mode in $modes; do
  need "constraints/${top}_$mode.sdc" "$mode constraints"
done
if [[ $missing -gt 0 ]]; then
  echo "flat timing: FAIL, inputs missing: $missing"
  exit 2
fi

# Refuse a second run into the same folder
mkdir -p "$out"
exec 9> "$out/.lock"
flock -n 9 || { echo "flat timing: FAIL, another run is writing $out"; exit 2; }
rm -f "$out"/*.result "$out"/*.partial "$out"/*.status "$out"/*_skew.rpt "$out"/summary.csv
[[ $spef -eq 1 ]] || echo "flat: TRIAL without parasitics (--no-spef): pin loads only, wires count as zero"
[[ $propagated -eq 1 ]] || echo "flat: TRIAL with ideal clocks (--ideal-clocks): no clock tree, no skew"
echo "flat: top $top_dir, block $block_dir, reports in $out"

# Sample the block's nets with their total wire capacitance from its SPEF, in fF: every
# session compares them with the flat annotation of the first copy after its last read
sample_block_nets() {
  local corner=$1
  python3 - "$block_dir/parasitics/$corner.spef" "$out/block_sample_$corner.txt" <<'PYTHON'
import re
import sys

spef, output = sys.argv[1], sys.argv[2]
names = {}
scale = None
picked = []
with open(spef) as stream:
    in_map = False
    for line in stream:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif not line.startswith("*NAME_MAP"):
                in_map = False
        if line.startswith("*D_NET"):
            in_map = False
            fields = line.split()
            name = names.get(fields[1], fields[1])
            cap = float(fields[2]) * scale
            if re.fullmatch(r"_[0-9]+_", name) and cap > 5.0:
                picked.append((name, cap))
                if len(picked) >= 200:
                    break
if scale is None or not picked:
    sys.exit(f"flat: no unit or no sampled net in {spef}")
with open(output, "w") as stream:
    for name, cap in picked:
        stream.write(f"{name} {cap:.6g}\n")
PYTHON
}

# Run one sta session for a mode and a corner
session() {
  local mode=$1 corner=$2 checks libs skew=""
  case $corner in
    SS) checks="max min"; libs=$LIB_SS ;;
    FF) checks="min"; libs=$LIB_FF ;;
  esac
  [[ $mode == "$skew_mode" && $corner == "$skew_corner" ]] && skew=$skew_clock
  local start=$SECONDS reference="" block_lib
  case $corner in
    SS) block_lib=${BLOCK_LIB_SS:-} ;;
    FF) block_lib=${BLOCK_LIB_FF:-} ;;
  esac
  # The top's budget reference registers, from a session of the top alone
  if [[ $propagated -eq 1 ]]; then
    env REFERENCE_MODE="$mode" REFERENCE_CORNER="$corner" REFERENCE_LIBS="$libs $block_lib" \
      REFERENCE_DB="$top_dir/layout/final.odb" REFERENCE_SPEF="$([[ $spef -eq 1 ]] && echo "$top_dir/parasitics/$corner.spef")" \
      REFERENCE_SDC="constraints/${top}_$mode.sdc" \
      "$openroad" -no_init -threads 1 -exit scripts/budget_reference.tcl > "$out/${mode}_${corner}_reference.log" 2>&1
    reference=$(awk -v tag="$mode $corner:" '$1 == "budget_reference" && $2 " " $3 == tag { printf "%s%s=%s", sep, $4, $5; sep = " " }' \
      "$out/${mode}_${corner}_reference.log")
    if [[ -z $reference ]]; then
      echo 1 > "$out/${mode}_$corner.status"
      echo "flat: $mode $corner: FAIL no budget reference, see $out/${mode}_${corner}_reference.log"
      return
    fi
    echo "flat: $mode $corner budget references $reference"
  fi
  (
    ulimit -v $((memory_gb * 1024 * 1024))
    env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_CHECKS="$checks" FLAT_LIBS="$libs" \
      FLAT_TOP="$top" FLAT_TOP_NETLIST="$top_dir/layout/final.v" \
      FLAT_BLOCK="$block" FLAT_BLOCK_NETLIST="$block_dir/layout/final.v" FLAT_INSTANCES="$instances" FLAT_BLOCK_CLOCKS="$block_clocks" \
      FLAT_TOP_SPEF="$([[ $spef -eq 1 ]] && echo "$top_dir/parasitics/$corner.spef")" \
      FLAT_BLOCK_SPEF="$([[ $spef -eq 1 ]] && echo "$block_dir/parasitics/$corner.spef")" \
      FLAT_SDC="constraints/${top}_$mode.sdc" FLAT_PROPAGATED=$propagated FLAT_SKEW_CLOCK="$skew" \
      FLAT_BLOCK_SAMPLE="$out/block_sample_$corner.txt" FLAT_REFERENCE="$reference" FLAT_UNANNOTATED_LIMIT=$unannotated_limit FLAT_THREADS=$threads FLAT_OUT="$out" \
      "$sta" -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
  ) > "$out/${mode}_$corner.log" 2>&1
  local status=$?
  echo $status > "$out/${mode}_$corner.status"
  echo "flat: $mode $corner finished in $((SECONDS - start)) s with status $status"
  grep "^flat $mode $corner:" "$out/${mode}_$corner.log" | sed 's/^/  /'
}

# Run the sessions, a few at a time
started=$SECONDS
if [[ $spef -eq 1 ]]; then
  for corner in $corners; do
    sample_block_nets "$corner" || { echo "flat timing: FAIL, the block's nets could not be sampled at $corner"; exit 2; }
  done
fi
for mode in $modes; do
  for corner in $corners; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n
    done
    echo "flat: $mode $corner started"
    session "$mode" "$corner" &
  done
done
wait
echo "flat: all sessions done in $((SECONDS - started)) s"

# Collect the figures, and count a mode or corner left out of the run as a failure
failures=0
for corner in SS FF; do
  [[ " $corners " == *" $corner "* ]] || { echo "FAIL corner $corner was not run"; failures=$((failures + 1)); }
done
for mode in func capture shift; do
  [[ " $modes " == *" $mode "* ]] || { echo "FAIL mode $mode was not run"; failures=$((failures + 1)); }
done
field() {
  awk -v key="$2" '$1 == key { print $2 }' "$1"
}
summary=$out/summary.csv
echo "mode,corner,setup_wns_ps,setup_tns_ps,setup_violations,hold_wns_ps,hold_tns_ps,hold_violations,unconstrained,unannotated,parasitics,clocks,seconds,status" > "$summary"
for mode in $modes; do
  for corner in $corners; do
    result=$out/${mode}_$corner.result
    status=$(cat "$out/${mode}_$corner.status" 2> /dev/null || echo none)
    if [[ $status != 0 || ! -s $result ]]; then
      echo "FAIL $mode $corner: the session stopped (status $status), see $out/${mode}_$corner.log"
      [[ $status == 134 || $status == 137 ]] && echo "  aborted or killed, perhaps at the memory cap of FLAT_MEMORY_GB=$memory_gb"
      grep -m 3 "FAIL\|Error\|error" "$out/${mode}_$corner.log" | sed 's/^/  /'
      failures=$((failures + 1))
      echo "$mode,$corner,,,,,,,,,,,,,failed" >> "$summary"
      continue
    fi
    line="$mode,$corner"
    for key in setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations unconstrained unannotated; do
      line+=",$(field "$result" $key)"
    done
    line+=",$([[ $spef -eq 1 ]] && echo spef || echo none),$([[ $propagated -eq 1 ]] && echo propagated || echo ideal)"
    line+=",$(field "$result" seconds)"
    status=done

    # Judge slack and constraint coverage
    for check in setup hold; do
      wns=$(field "$result" ${check}_wns)
      [[ -n $wns ]] || continue
      if awk -v slack="$wns" 'BEGIN { exit !(slack < 0) }'; then
        echo "FAIL $mode $corner: $check WNS $wns ps, TNS $(field "$result" ${check}_tns) ps, $(field "$result" ${check}_violations) violating endpoints"
        failures=$((failures + 1))
        status=failed
      fi
    done
    unconstrained=$(field "$result" unconstrained)
    if [[ $unconstrained != 0 ]]; then
      echo "FAIL $mode $corner: $unconstrained unconstrained endpoints, see $out/${mode}_${corner}_unconstrained.rpt"
      failures=$((failures + 1))
      status=failed
    fi
    echo "$line,$status" >> "$summary"
  done
done

# Print the table and the skew report
echo
column -s, -t < "$summary"
skew_report=$out/${skew_mode}_${skew_corner}_skew.rpt
if [[ -s $skew_report ]]; then
  echo
  cat "$skew_report"
fi
echo

if [[ $failures -gt 0 ]]; then
  echo "flat timing: FAIL, $failures failures, summary in $summary"
  exit 1
fi
if [[ $spef -eq 0 || $propagated -eq 0 ]]; then
  echo "flat timing: TRIAL only, no failures but not a sign-off result, summary in $summary"
  exit 3
fi
echo "flat timing: PASS, summary in $summary"
