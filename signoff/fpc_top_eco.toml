# Top sign-off of release 1.1: the selective counter clear as an ECO on release 1.0's routed top
include = ["signoff/fpc_top.limits.toml", "signoff/fpc_top_bumps.toml"]
design = "designs/fpc_top_eco.json"
patience = 4

# The patched RTL's synthesis is the reference of the equivalence check
[files]
synth = "build/fpc_top_eco/1_synth.v"
odb = "build/fpc_top_eco/6_final.odb"
gds = "build/fpc_top_eco/6_final.gds"

# The ECO starts from release 1.0's routed top, as make builds it, and keeps its ports, pins,
# outline, clock tree and placement
[frozen]
start = "build/fpc_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the one-bit clear register of release 1.0
  "u_ingress.counter_clear$_SDFF_PN0_",
  # its op-4 decode from the input ports, and the hold buffer on its input
  "_11705_", "_11706_", "_11707_", "_11708_", "_11709_", "_11710_", "_11711_", "_11712_", "_11713_", "_11715_", "_11716_", "_11717_", "_11718_", "_11720_", "_11721_", "_11723_", "_11724_", "_11725_", "_11728_", "_11729_", "hold11298",
  # the repeaters that carried its output north
  "place7389", "place7390", "place7391", "place7392",
  # the three gates that took it for all eight counters, and their repeaters
  "_10755_", "_11421_", "_11435_", "place5042", "place5047", "place5048", "place5049", "place5050", "place5051", "wire9423",
]
reason = "the eight clear lines replace the one-bit clear register, which the change leaves without a load, as it does the register's decode, its repeaters and the three shared gates that each counter now has a copy of; the register was also a clock sink, and the scan chain now runs past it"

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpc_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fpc_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpc_top_shift.sdc"]

# Functional ports in the test modes, at the same budgets as in func
[[timing.port]]
name = "s_fail_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "m_result_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "xbus_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Scan data, against clk_core in func, scan_clk in capture and the row's phase in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 2.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [4.500, 5.500]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_out*"
modes = ["capture", "shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "scan_slot"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_slot"
modes = ["capture", "shift"]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "scan_en"
modes = ["capture", "shift"]
input_ns = [0.0, 1.250]

# The test clock controller, whose registers drive scan_slot and take scan_en,
# runs on the root clock ahead of the taps, as the clock plan puts it.
[[timing.offset]]
name = ["u_test_clock_ctrl.*"]
reason = "the test clock controller runs on the root clock ahead of the five taps, so its registers on the scan_slot and scan_en paths lead the taps' registers"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Hardened tile
[[macro]]
name = "fpc_tile"
lef = "build/fpc_tile/views/fpc_tile.lef"
gds = "build/fpc_tile/6_final.gds"
lib = { slow = "build/fpc_tile/views/fpc_tile_SS.lib", typical = "build/fpc_tile/views/fpc_tile_TT.lib", fast = "build/fpc_tile/views/fpc_tile_FF.lib" }

# Activity for power
[power]
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

# Bump feed points, written by flow/top_bump_sources.py from the floorplan
[[rebuilt]]
committed = "signoff/fpc_top_bumps.toml"
built = "build/fpc_top/bump_sources.toml"

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Asynchronous reset pin
# The synchronizer's two stages are left out of scan, as the test clock
# controller's flops are, so no scan mux gates the first stage.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by two flops on the top's tap clock"

# Reset pin in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "the synchronizer's flops run on scan_clk here, off the scan chains, and the tester holds rst_n steady through a test"
