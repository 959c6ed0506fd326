# Final database, netlist and parasitics
source flow/load_built.tcl
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set report_dir $::env(REPORT_DIR)

# Join every supply pin to its rail
global_connect

# Write the hand-off files ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_verilog $stage_dir/6_final.v
write_def $stage_dir/6_final.def

# Extract and time the routed layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/6_final.spef

# Read the SPEF back
# Timed straight after extraction, the routed tile read 162 ps of setup
# slack where sign-off and a session from the SPEF read -34 ps.
read_spef $stage_dir/6_final.spef
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/6_final_timing.txt
report_checks -path_delay min -scenes SS -group_path_count 10 -digits 1 > $report_dir/6_final_hold_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1 > $report_dir/6_final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt
report_clock_skew > $report_dir/6_final_skew.txt
puts [format "final: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "final: hold WNS %.1f ps at SS, %.1f ps at FF" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] min]}] [expr {1e12 * [sta::worst_slack_scene [sta::find_scene FF] min]}]]

