# Top timing ECO: one round on the routed database and its extraction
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

# Cells and masters before the round, to tell whether it changed anything
proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}
set before [masters]

source flow/eco_route.tcl
eco_begin

# Repair hold on the routed parasitics, then setup by threshold swaps only
# The routed clock tree differs from the global route's estimate by up to 30 ps,
# which the repair before routing cannot see.
if {$::env(ECO_TIMING)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
}

# Repair slew and load with the delay cells barred, and on wires that the repair can see
# The delay cells are free for hold repair, and repair_design took them as repeaters too:
# a development top's second round left HB1xp67 cells driving 85 um runs at 0.36 ns.
# The repair sizes a new repeater on the parasitics that the session estimates, and with
# only the routed SPEF read it has none (EST-0027), so the first round of the final top
# sized 17 repeaters for no wire at all, and they read up to 0.47 ns routed. The first
# round therefore repairs on placement estimates with a wider margin, for the long spine
# nets that estimates read up to 20% low; the second finds what is left on the first
# round's extraction.
set_dont_use [get_lib_cells HB*_ASAP7_75t_*]
if {$::env(ECO_SLEW_ESTIMATE)} {
  estimate_parasitics -placement
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
if {$::env(ECO_SLEW_ESTIMATE)} {
  read_spef $::env(ECO_SPEF)
}
report_state "repaired"

# Route the changes, or keep the database as it is when the round changed nothing
set after [masters]
if {$after eq $before} {
  puts "eco: no cell added or resized, nothing routed again"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
} else {
  eco_finish $::env(REPORT_DIR)/$::env(ECO_NAME)_drc.rpt
}
write_db $::env(STAGE_OUTPUT)
