# Top sign-off
include = ["signoff/fpc_top.limits.toml", "signoff/fpc_top_bumps.toml"]
design = "designs/fpc_top.json"
patience = 4

[files]
synth = "build/fpc_top/1_synth.v"
odb = "build/fpc_top/6_final.odb"
gds = "build/fpc_top/6_final.gds"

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
