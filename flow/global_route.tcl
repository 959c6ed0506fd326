# Global routing and repair
source flow/load_built.tcl
set report_dir $::env(REPORT_DIR)

# Route with a quarter of each layer held back for the detailed router
set_global_routing_layer_adjustment $::env(GRT_LAYERS) $::env(GRT_ADJUSTMENT)
set route_args [list -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $report_dir/5_1_congestion.rpt -verbose]
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend route_args -allow_congestion
}
global_route {*}$route_args
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, then timing, on routed parasitics
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
repair_design -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_iterations $::env(SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

# Repair antennas on the global routes
repair_antennas -iterations 5
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_OUTPUT)
