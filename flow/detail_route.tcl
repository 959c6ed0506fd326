# Detailed routing
source flow/load_built.tcl
set report_dir $::env(REPORT_DIR)

# Route, then repair antennas and route again while any remain
set route_args [list -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas

# Fill the empty sites
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
