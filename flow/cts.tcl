# Clock tree
source flow/load.tcl

# Build the tree on M5 wires with LVT buffers
# The platform's clock wire model is 51 ohm/um, while the tree routes on M4 to M6 at about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets
report_clock_skew

# Legalize the tree's buffers
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db [file rootname $::env(STAGE_OUTPUT)]_tree.odb

# Repair setup at SS, then hold at SS and FF with margin for flat timing
# Setup repair is bounded here, since the routed parasitics of the next stage move the paths again.
repair_timing -setup -max_iterations $::env(SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_OUTPUT)
