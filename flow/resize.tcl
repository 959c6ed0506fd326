# Port buffers and placement repair
source flow/load.tcl
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design

# Repair setup at the slow corner before the tree, with ideal clocks
repair_timing -setup -verbose
report_worst_slack -max
report_tns
write_db $::env(STAGE_OUTPUT)
