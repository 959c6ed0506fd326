# Stand-alone constraints read back on the final netlist
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
puts "readback: $::env(HANDOFF_SDC) on $::env(HANDOFF_NETLISTS)"

# Report the worst slack overall and on the port paths
source flow/handoff_slack.tcl
write_slack $::env(HANDOFF_OUTPUT)
report_checks -path_delay max -digits 1 > $::env(HANDOFF_OUTPUT).setup.rpt
report_checks -path_delay min -digits 1 > $::env(HANDOFF_OUTPUT).hold.rpt
puts "readback: wrote $::env(HANDOFF_OUTPUT)"
