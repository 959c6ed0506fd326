# Port-register skew and clock pin slew of a routed top, one corner a session
# The top's sign-off holds every port register within 55.5 ps of the mean arrival
# and every clock pin under 60 ps of slew. This report reads the same figures
# from the flow's own extraction, so that a stage can be judged before sign-off.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(CLOCK_SPEF)]} {
  error "top_clock_report: no parasitics $::env(CLOCK_SPEF)"
}
read_spef $::env(CLOCK_SPEF)
report_worst_slack -max

set ::clock_report_corner $corner
source flow/top_clock_report.tcl
set registers [port_registers]
if {![llength $registers]} {
  error "top_clock_report: no port registers"
}
report_port_skew $corner $registers
report_clock_slew $corner

# The latest and earliest port registers, for the record
lassign [report_port_skew "$corner again" $registers] times center
set ranked [lsort -real -index 1 [lmap name $registers {
  if {![dict exists $times $name]} continue
  list $name [expr {[dict get $times $name] - $center}]
}]]
foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-4 end]] {
  puts [format "top_clock_report: %s %+.1f ps" {*}$entry]
}
