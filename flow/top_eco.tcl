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

# The fillers go first, so that the lists before and after compare the same cells
source flow/eco_route.tcl

# Route every net again in detail where the round asks for it
# Removing every wire ahead of the incremental global route (ECO_ROUTE_ALL of flow/eco_route.tcl)
# overflowed it at the top (GRT-0232, 30,868 nets at once). So global routing takes only the
# round's nets, as in any ECO, and every other net keeps its global route: the wires of all nets
# go just before detailed routing, which then routes each of them again along its guides.
if {$::env(TOP_ECO_ROUTE_ALL)} {
  rename detailed_route eco_detailed_route
  proc detailed_route {args} {
    if {![info exists ::eco_wires_removed]} {
      set ::eco_wires_removed 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr ::eco_wires_removed
        }
      }
      puts "eco: the wires of $::eco_wires_removed more nets removed ahead of detailed routing"
    }
    eco_detailed_route {*}$args
  }
}
eco_begin
set before [masters]

# Repair slew and load on the routed parasitics, then hold, then setup by threshold swaps only
# repair_design runs first, with the delay cells barred: it had taken them as repeaters (a
# development top's second round left HB1xp67 cells on 85 um runs at 0.36 ns), and after the
# hold repair and a new SPEF it stopped on a net that its global routes no longer reached
# (RSZ-0074). It sizes a new repeater on no wire at all, since its new net has no parasitics
# until it is routed (EST-0027): the first final top's 17 ECO repeaters read up to 0.47 ns.
# Repair on placement estimates found none of the routed misses, even with a 25% margin.
# The routed clock tree differs from the global route's estimate by up to 30 ps, which the
# hold repair before routing cannot see.
if {$::env(ECO_TIMING)} {
  set_dont_use [get_lib_cells HB*_ASAP7_75t_*]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
} else {
  # The first round's setup repair counted its new buffers on no wire; threshold swaps keep the
  # footprint and the wires, so the second round makes them on the routed extraction.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
}

# Step up each over-limit net's buffer, delay cell or inverter on its routed wire
# The second round, on the extraction of the first, does this and the threshold swaps alone, for the first round's
# repeaters on their routed wires.
source flow/upsize_slew.tcl
upsize_slew_drivers 320 $::env(ECO_SLEW_MARGIN) 6 $::env(ECO_SPEF) $::env(REPORT_DIR)/$::env(ECO_NAME)_over_limit.rpt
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
