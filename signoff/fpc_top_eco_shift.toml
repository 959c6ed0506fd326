# Top sign-off of release 1.1, scan shift workload
include = ["signoff/fpc_top.limits.toml", "signoff/fpc_top_bumps.toml"]
design = "designs/fpc_top_eco_shift.json"
patience = 4

[files]
synth = "build/fpc_top_eco/1_synth.v"
odb = "build/fpc_top_eco/6_final.odb"
gds = "build/fpc_top_eco/6_final.gds"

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

# Hardened tile, with the power of its own shift run
[[macro]]
name = "fpc_tile"
lef = "build/fpc_tile/views/fpc_tile.lef"
gds = "build/fpc_tile/6_final.gds"
lib = { slow = "build/fpc_tile/views/fpc_tile_SS.lib", typical = "build/fpc_tile/views/fpc_tile_TT.lib", fast = "build/fpc_tile/views/fpc_tile_FF.lib" }
report = "build/signoff/fpc_tile_shift/report.json"

# Activity for power, after every chain holds random data
# Each tile's power is the tile's own shift run's (5.293 mW). Given only by
# the report above, the tiles drew no current in the top's IR analysis.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fpc_tile = 5.293
