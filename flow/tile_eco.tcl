# Tile timing ECO
source flow/load_built.tcl
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set rounds $::env(ECO_ROUNDS)

proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc report_state {label} {
  puts "eco: $label setup WNS [in_ps [sta::worst_slack_cmd max]] ps, TNS [in_ps [sta::total_negative_slack_cmd max]] ps,\
    [sta::endpoint_violation_count max] endpoints, hold WNS [in_ps [sta::worst_slack_cmd min]] ps"
}

# Time the routed layout from the extraction of a session of its own
# Extraction drops the router's patches from the database in memory, so it
# never runs in a session that writes the database.
read_spef $::env(ECO_SPEF)
report_state "routed"

# Swap the low-threshold cells of each failing path to the super-low twin
# The twins share the footprint and the pin shapes, so no wire moves. Flops,
# clock gates and the clock tree keep their cells. A swap drops the
# parasitics of the cell's nets, so the SPEF is read again after each batch.
proc swap_candidates {margin} {
  set found {}
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set cell [get_name [$inst liberty_cell]]
      if {![string match *_ASAP7_75t_L $cell] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|TIE)} $cell]} {
        continue
      }
      if {[regexp {^(clkbuf|delaybuf|clkload)} $name]} {
        continue
      }
      dict set found $name [list $inst $cell]
    }
  }
  return $found
}

# Worst hold slack at the outputs, in ps
proc min_slack_at {inst} {
  set worst 1e9
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  $pins finish
  return $worst
}

set swapped {}
set kept_low {}
for {set round 1} {$round <= $rounds} {incr round} {
  set candidates [swap_candidates $setup_margin]
  foreach name [dict keys $kept_low] {
    dict unset candidates $name
  }
  if {![dict size $candidates]} {
    break
  }

  # Swap, remembering each cell's hold slack
  # Every slack is read before any swap, since each read after a swap
  # updates the timing again.
  set before {}
  dict for {name entry} $candidates {
    dict set before $name [min_slack_at [lindex $entry 0]]
  }
  dict for {name entry} $candidates {
    lassign $entry inst cell
    replace_cell $inst [regsub {_L$} $cell _SL]
    dict set swapped $name $cell
  }
  read_spef $::env(ECO_SPEF)

  # Swap back each cell whose hold slack fell below the margin
  set after {}
  dict for {name entry} $candidates {
    dict set after $name [min_slack_at [lindex $entry 0]]
  }
  set reverted 0
  dict for {name entry} $candidates {
    lassign $entry inst cell
    set slack [dict get $after $name]
    if {$slack < $hold_margin && $slack < [dict get $before $name]} {
      replace_cell $inst $cell
      dict unset swapped $name
      dict set kept_low $name 1
      incr reverted
    }
  }
  if {$reverted} {
    read_spef $::env(ECO_SPEF)
  }
  puts "eco: round $round swapped [dict size $candidates] cells, swapped back $reverted for hold"
  report_state "round $round"
}
puts "eco: [dict size $swapped] cells on super-low threshold"

# Report what remains, on the parasitics of the unchanged wires
report_state "after the swaps"

# Name each constant output's tie net apart from the ports
# The repair stage kept the first port on the old net, whose name is another port's,
# so the netlist read that port as driven twice.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set name [$net getName]
  set owner [$block findBTerm [regsub -all {\\} $name ""]]
  if {$owner ne "NULL" && $owner ne $bterm && [$owner getNet] ne $net} {
    $net rename tie_net_[regsub -all {\W} [$bterm getName] _]
    puts "eco: net $name of [$bterm getName] renamed [$net getName]"
  }
}

# Repair slew and load on the routed parasitics, and route the changes
# The copies of the clock gates took the shift enable's tree to 1,471 more pins
# spread over the tile, where placement estimates gave slews 10% short of the routed ones.
source flow/eco_route.tcl
eco_begin
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair hold on the routed parasitics with the tile's margin
# The tile signed off with +4.6 ps of hold at FF on a bus input into its bus register,
# against the 6 ps that flat timing takes from a tile's hold, although the repair before
# routing held 10 ps on estimated parasitics. Repeaters of the slew repair have no
# parasitics of their own here, which only lengthens their nets' delay once routed.
repair_timing -hold -hold_margin $::env(ECO_HOLD_REPAIR_MARGIN) -verbose
report_state "after hold repair"
report_check_types -max_capacitance -max_slew -violators
eco_finish $::env(REPORT_DIR)/5_2_eco_drc.rpt
write_db $::env(STAGE_OUTPUT)
