# Top clock tree
source flow/top_load.tcl

# Build the trunk from the root multiplexer to the five taps, then each tap's tree
# The taps' gates and the multiplexer stay where the floorplan put them. Each row tap drives only
# its two tiles, whose own trees the tiles' timing views carry as insertion delay.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_nets [list root_clk top_clk u_tap_row0.tap_clk u_tap_row1.tap_clk u_tap_row2.tap_clk u_tap_row3.tap_clk]

# Add the branch behind each functional clock gate, which gets no tree unless it is listed
# The gates count as macros to the tree builder. Its default clusters them over up to 290 um of
# the spine, which ran one branch 150 um north and back, so the clusters are kept small.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_tap_* [$inst getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $clock_nets] clock nets"
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) \
  -sink_clustering_enable -macro_clustering_max_diameter 20 -macro_clustering_size 2 -balance_levels \
  -apply_ndr none -repair_clock_nets
report_clock_skew

# Legalize the tree's buffers and let the port budgets follow the tree
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew with the same margin as before the tree, then setup at SS, then hold at SS and FF
repair_design -slew_margin 30
repair_timing -setup -max_iterations $::env(SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(STAGE_OUTPUT)
