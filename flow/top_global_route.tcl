# Top global routing and repair
source flow/load_built.tcl
set report_dir $::env(REPORT_DIR)

# Route with part of each layer held back for the detailed router
set_global_routing_layer_adjustment $::env(GRT_LAYERS) $::env(GRT_ADJUSTMENT)
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $report_dir/5_1_congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators -digits 1

# Repair slew on the routed parasitics with margin
# The routed top read up to 0.36 ns at sign-off on nets that global routing put at
# 0.30 ns, so the long spine nets get repeaters here until they are 20% inside the limit.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt
estimate_parasitics -global_routing

# Repair setup, then hold with margin
repair_timing -setup -max_iterations $::env(SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

# Repair antennas on the global routes
repair_antennas -iterations 5
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/5_1_electrical.txt
source flow/top_clock_report.tcl
report_port_skew "after global routing" [port_registers]
report_clock_slew "after global routing"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_OUTPUT)
