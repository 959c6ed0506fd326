# Top port buffers and repair
source flow/top_load.tcl

# Give each constant load a tie cell of its own
# Synthesis leaves one tie cell, whose net ran to the test enables of all
# five taps and read a slew of 1.7 ns at sign-off.
foreach tie [list $::env(TIEHI) $::env(TIELO)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Buffer every port, then repair slew, load and fanout
# The port buffer is named, because the delay cells are free for hold
# repair and would be picked. The slew margin covers the long spine nets,
# which read up to 0.49 ns at sign-off against 0.32 ns after repair on
# placement parasitics.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 30

# Repair setup at the slow corner with ideal clocks
repair_timing -setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(STAGE_OUTPUT)
