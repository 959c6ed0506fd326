# Stage report
source flow/load.tcl
estimate_parasitics -placement
set prefix $::env(REPORT_DIR)/$::env(STAGE)

# Check the constraints
check_setup -verbose > $prefix\_check_setup.txt

# Report setup at SS and hold at SS and FF
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix\_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $prefix\_endpoints.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -digits 1 > $prefix\_hold_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $prefix\_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.txt
set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_ss [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] min]}]
set hold_ff [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]
puts [format "report: hold WNS %.1f ps at SS, %.1f ps at FF" $hold_ss $hold_ff]

# Count cells, area and SLVT share
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "report: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt / $cells}]]

# Estimate global routing congestion
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $prefix\_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "report: setup WNS %.1f ps after global routing" [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]]
