#!/usr/bin/env bash
# Clock structure test
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/clocking
controller=${CLOCKING_CONTROLLER:-rtl/fpc_test_clock_ctrl.sv}
mkdir -p "$out/cells"

# Report a failure that stops the run
give_up() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# Rename the kit's RVT models to the cell names that the RTL uses
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[[ -d $cells ]] || give_up "no ASAP7 cell models under ${cells}, set FLOW_HOME"
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_$file.v" > "$out/cells/$file.v"
done

# Build the testbench
echo "building with controller ${controller}"
start=$SECONDS
iverilog -g2012 -s clocking_tb -o "$out/clocking.vvp" \
  tests/clocking/clocking_tb.sv \
  tests/clocking/clocking_harness.sv \
  rtl/fpc_clk_mux.sv \
  rtl/fpc_clk_tap.sv \
  "$controller" \
  rtl/fpc_sync.sv \
  "$out"/cells/*.v > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; give_up "build failed"; }

# Run and keep the log
echo "running, log in $out/clocking.log"
vvp -n "$out/clocking.vvp" 2>&1 | tee "$out/clocking.log"
status=${PIPESTATUS[0]}
echo "run took $((SECONDS - start)) s"

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/clocking.log" | tail -n 1)
[[ -n $result ]] || give_up "the testbench stopped without a result"
[[ $status -eq 0 ]] || give_up "the simulator exited with status ${status}"

grep '^FAIL' "$out/clocking.log"
echo "$result"
[[ $result == *" 0 failed" ]]
