# Tile sign-off
include = "signoff/fpc_tile.limits.toml"
design = "designs/fpc_tile.json"
patience = 3

[files]
synth = "build/fpc_tile/1_synth.v"
odb = "build/fpc_tile/6_final.odb"
gds = "build/fpc_tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fpc_tile_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fpc_tile_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpc_tile_shift.sdc"]

# Port budgets inside the block
[[timing.port]]
name = "xbus_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Activity for power, from tile 0 during the top's fail storm
[power]
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

# Tile field of the result word
[[allow]]
what = "constant_output"
names = ["res_data[58]", "res_data[59]", "res_data[60]"]
reason = "the tile field of a result word is zero at the tile, and the top inserts each tile's index"

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
