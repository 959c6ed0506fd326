#!/usr/bin/env bash
# Prerequisites of the full build and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

# A full run leaves about 12 GB in build/, 8.7 GB of it in sign-off's folders, so the
# limit keeps about twice that free.
free_gb=${PREFLIGHT_FREE_GB:-25}

mkdir -p build/logs
log=build/logs/preflight_make.log
started=$SECONDS
checked=0
missing=()

ok() {
  checked=$((checked + 1))
  echo "preflight: ok      $1"
}

lack() {
  checked=$((checked + 1))
  missing+=("$1")
  echo "preflight: MISSING $1"
}

# Find a tool on PATH and, given a command, run it once
tool() {
  local name=$1 use=$2 path output
  shift 2
  if ! path=$(command -v "$name"); then
    lack "tool $name ($use): not on PATH"
    return 1
  fi
  if [[ $# -eq 0 ]]; then
    ok "tool $name ($use): $path"
    return 0
  fi
  if ! output=$(timeout 60 "$@" 2>&1 < /dev/null); then
    lack "tool $name ($use): '$*' failed at $path"
    return 1
  fi
  ok "tool $name ($use): $path, $(grep -a -m1 . <<< "$output" | cut -c1-60)"
}

# Import every module that an interpreter's scripts import, and take its report
imports() {
  local label=$1 files=$2 modules=$3 output status line passed=0 problems=0
  shift 3
  if ! command -v "$1" > /dev/null; then
    lack "$label: interpreter $1 not found"
    return 1
  fi
  output=$(PREFLIGHT_LABEL=$label PREFLIGHT_FILES=$files PREFLIGHT_MODULES=$modules timeout 120 "$@" 2>&1 < /dev/null)
  status=$?
  while IFS= read -r line; do
    case $line in
      "preflight: ok "*)
        line=${line#preflight: ok}
        ok "${line#"${line%%[! ]*}"}"
        passed=1
        ;;
      "preflight: MISSING "*)
        lack "${line#preflight: MISSING }"
        problems=$((problems + 1))
        ;;
    esac
  done <<< "$output"
  if [[ $status -eq 0 && $passed -eq 1 ]] || [[ $status -ne 0 && $problems -gt 0 ]]; then
    return 0
  fi
  lack "$label: the import check stopped with status $status"
  tail -5 <<< "$output" | sed 's/^/  /'
}

# Read the flow's settings as make resolves them
declare -A setting
tool timeout "every check below" timeout --version
tool make "every step" make --version
if output=$(make -s --no-print-directory -f Makefile -f scripts/preflight.mk preflight-settings 2> "$log"); then
  while IFS='=' read -r name value; do
    setting[$name]=$value
  done <<< "$output"
  ok "settings: make reads the flow with the platform in ${setting[PLATFORM_DIR]}"
else
  lack "settings: make cannot read the flow's makefiles, see $log"
  tail -3 "$log" | sed 's/^/  /'
fi
openroad=${setting[OPENROAD]:-openroad}
yosys=${setting[YOSYS]:-yosys}
sta=${setting[STA]:-sta}
klayout=${setting[KLAYOUT]:-klayout}
python=${setting[PYTHON]:-python3}
handoff_python=${setting[HANDOFF_PYTHON]:-$python}

# Tools of the flow, sign-off and the project's own checks
tool "$openroad" "flow stages, views, checks and hand-off" "$openroad" -version
tool "$yosys" "synthesis and scan simulation netlists" "$yosys" -V
tool "$sta" "flat timing and hand-off read-back" "$sta" -version
tool "$klayout" "stream-out" "$klayout" -v
tool verilator "scan simulation" verilator --version
tool c++ "compiler of the Verilator build" c++ --version
tool iverilog "four-state simulation" iverilog -V
tool vvp "four-state simulation" vvp -V
tool python3 "scripts and stage hashes" python3 --version
[[ $python == python3 ]] || tool "$python" "PYTHON of make" "$python" --version
tool signoff "sign-off of every level" signoff help
for name in awk sed grep cmp tee flock column; do
  tool "$name" "shell steps"
done

# Check that yosys has the slang front end
if command -v "$yosys" > /dev/null; then
  if "$yosys" -p "help read_slang" 2>&1 | grep -qF "read_slang [options]"; then
    ok "yosys command read_slang"
  else
    lack "yosys command read_slang (synthesis): yosys has no slang front end"
  fi
fi

# Python modules, by the interpreter that runs each script
# Every script in flow/ but the stage hash runs in openroad -python, and make runs flow/stamp.py with python3.
flow_home=${setting[FLOW_HOME]:-}
openroad_scripts=()
for file in flow/*.py scripts/check_*.py; do
  [[ $file == flow/stamp.py ]] || openroad_scripts+=("$file")
done
python_scripts="flow/stamp.py scripts/scan_sim.py scripts/handoff_manifest.py scripts/handoff_sdc_check.py"
[[ -n $flow_home ]] && python_scripts+=" $flow_home/util/generate_klayout_tech.py"
imports python3 "$python_scripts" "glob json re sys" python3 scripts/preflight_imports.py
[[ $python == python3 ]] || imports "$python" "$python_scripts" "glob json re sys" "$python" scripts/preflight_imports.py
imports "openroad -python" "${openroad_scripts[*]}" "" "$openroad" -python -exit scripts/preflight_imports.py
imports "$handoff_python (hand-off pictures)" "scripts/handoff_ir.py scripts/handoff_pins.py" "" \
  "$handoff_python" scripts/preflight_imports.py
[[ -n $flow_home ]] && imports klayout "$flow_home/util/def2stream.py" "" "$klayout" -zz -r scripts/preflight_imports.py

# Kit files that the stages, views and simulations read
platform=${setting[PLATFORM_DIR]:-}
if [[ -n $platform ]]; then
  read -r -a kit_files <<< "${setting[KIT_FILES]:-}"
  for name in config.mk rcx_patterns.rules liberty_suppressions.tcl setRC.tcl openRoad/make_tracks.tcl openRoad/tapcell.tcl \
      verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    kit_files+=("$platform/$name")
  done
  kit_files+=("$flow_home/util/generate_klayout_tech.py" "$flow_home/util/def2stream.py")
  kit_missing=0
  for file in "${kit_files[@]}"; do
    if [[ ! -s $file ]]; then
      lack "kit file $file"
      kit_missing=$((kit_missing + 1))
    fi
  done
  [[ $kit_missing -gt 0 ]] || ok "kit: ${#kit_files[@]} files under $flow_home"
else
  echo "preflight: kit files not checked, since make gave no platform"
fi

# PDK_ROOT reaches signoff when it is set
if [[ -n ${PDK_ROOT:-} ]]; then
  if [[ -d $PDK_ROOT ]]; then
    ok "PDK_ROOT $PDK_ROOT"
  else
    lack "PDK_ROOT $PDK_ROOT: not a folder"
  fi
fi

# Free space where build/ lies
if available=$(df -Pk build/. 2> /dev/null | awk 'NR == 2 { print int($4 / 1048576) }') && [[ -n $available ]]; then
  if [[ $available -ge $free_gb ]]; then
    ok "disk: $available GB free in $(readlink -f build), at least $free_gb GB needed"
  else
    lack "disk: $available GB free in $(readlink -f build), at least $free_gb GB needed"
  fi
else
  lack "disk: df cannot read the free space of build/"
fi

echo "preflight: $checked checks in $((SECONDS - started)) s"
if [[ ${#missing[@]} -gt 0 ]]; then
  echo "preflight: FAIL, ${#missing[@]} missing:"
  printf '  %s\n' "${missing[@]}"
  exit 1
fi
echo "preflight: PASS"
