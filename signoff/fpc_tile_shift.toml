# Tile sign-off, scan shift workload
include = "signoff/fpc_tile.limits.toml"
design = "designs/fpc_tile_shift.json"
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

# Activity for power, from tile 0 of the top's shift run after every chain holds random data
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
