#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out/cells"

# Report a failure that stops the run
give_up() {
  echo "$1"
  echo "FOURSTATE FAIL"
  exit 1
}

# Rename the kit's RVT models to the cell names that the RTL uses
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[[ -d $cells ]] || give_up "no ASAP7 cell models under ${cells}, set FLOW_HOME"
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_$file.v" > "$out/cells/$file.v"
done

# Take the top's file list, with any file given as an argument in place of the one of its name
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/fpc_top.json"))["files"]))')
[[ ${#files[@]} -gt 0 ]] || give_up "no RTL files in designs/fpc_top.json"
for replacement in "$@"; do
  [[ -f $replacement ]] || give_up "no file ${replacement}"
  found=0
  for n in "${!files[@]}"; do
    if [[ $(basename "${files[$n]}") == "$(basename "$replacement")" ]]; then
      echo "using ${replacement} in place of ${files[$n]}"
      files[$n]=$replacement
      found=1
    fi
  done
  [[ $found -eq 1 ]] || give_up "${replacement} replaces no RTL file"
done

# Build the testbench. Icarus prints a "sorry" for the timing checks of the
# cell models and for constant selects in always_comb, and builds anyway.
echo "building fpc_top with Icarus, ${#files[@]} RTL files"
start=$SECONDS
iverilog -g2012 -s fpc_fourstate_tb -o "$out/fourstate.vvp" \
  "${files[@]}" tb/fpc_fourstate_tb.sv "$out"/cells/*.v > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; give_up "build failed"; }
grep -v -e 'sorry: ifnone with an edge-sensitive path' "$out/build.log"

# Run and keep the log
echo "running, log in $out/fourstate.log"
vvp -n "$out/fourstate.vvp" 2>&1 | tee "$out/fourstate.log"
status=${PIPESTATUS[0]}
echo "run took $((SECONDS - start)) s"

[[ $status -eq 0 ]] || give_up "the simulator exited with status ${status}"
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/fourstate.log" | tail -n 1)
[[ -n $verdict ]] || give_up "the testbench stopped without a verdict"
echo "$verdict"
[[ $verdict == "FOURSTATE PASS" ]]
