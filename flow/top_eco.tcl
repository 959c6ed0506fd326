# Top timing ECO
source flow/load_built.tcl

proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc report_state {label} {
  puts "eco: $label setup WNS [in_ps [sta::worst_slack_cmd max]] ps, TNS [in_ps [sta::total_negative_slack_cmd max]] ps,\
    hold WNS [in_ps [sta::worst_slack_cmd min]] ps, [sta::endpoint_violation_count min] hold endpoints"
}

# Time the routed layout from the extraction of a session of its own
read_spef $::env(ECO_SPEF)
report_state "routed"

# Repair hold on the routed parasitics, then setup by threshold swaps only
# The routed clock tree differs from the global route's estimate by up to 30 ps,
# which the repair before routing cannot see.
source flow/eco_route.tcl
eco_begin

# Repair slew first, on the routed parasitics with margin
# Global routing's parasitics read the long single-load spine nets up to 20% low.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
report_state "repaired"
eco_finish $::env(REPORT_DIR)/5_2_eco_drc.rpt
write_db $::env(STAGE_OUTPUT)
