# Top port buffers and repair
source flow/top_load.tcl
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design

# Repair setup at the slow corner with ideal clocks
repair_timing -setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(STAGE_OUTPUT)
