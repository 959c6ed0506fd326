# Top sign-off
include = "signoff/fpc_top.limits.toml"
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

# Hardened tile
[[macro]]
name = "fpc_tile"
lef = "build/fpc_tile/fpc_tile.lef"
gds = "build/fpc_tile/6_final.gds"
lib = { slow = "build/fpc_tile/fpc_tile_SS.lib", typical = "build/fpc_tile/fpc_tile_TT.lib", fast = "build/fpc_tile/fpc_tile_FF.lib" }

# Activity for power
[power]
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Asynchronous reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by two flops on the top's tap clock"
