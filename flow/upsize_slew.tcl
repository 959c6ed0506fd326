# Upsize the drivers of nets whose routed slew or load is over the limit with margin
# Sized on the routed SPEF, a stronger driver sees its real wire, which a repeater that
# repair_design inserts does not (its new net has no parasitics until it is routed).
# Buffers, delay cells and inverters step up a ladder of their own family; other drivers
# are listed and left to the report.
set upsize_ladders {
  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {HB1xp67 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  {HB2xp67 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  {HB3xp67 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  {HB4xp67 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# The next cell up from a master, in the same threshold flavor, or "" at the top of its ladder
proc upsize_step {master} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> base suffix]} {
    return ""
  }
  foreach ladder $::upsize_ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]$suffix
    }
  }
  return ""
}

# Driver instances of the nets with a pin over the slew limit less the margin, or over a load limit
# The limit is lowered for the report alone, and report_check_types names each pin.
proc over_limit_drivers {slew_limit margin report} {
  set_max_transition [expr {$slew_limit * (1 - $margin / 100.0)}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_max_transition $slew_limit [current_design]
  set drivers {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  close $stream
  return $drivers
}

# Step each such driver up its ladder, up to a number of rounds, reading the SPEF again after each
proc upsize_slew_drivers {slew_limit margin rounds spef report} {
  set upsized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [over_limit_drivers $slew_limit $margin $report]
    if {![dict size $drivers]} {
      break
    }
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set next [upsize_step $master]
      if {$next eq ""} {
        puts "upsize: round $round, $name ($master) has no stronger step"
        continue
      }
      replace_cell [get_cells $name] $next
      puts "upsize: round $round, $name $master to $next"
      incr changed
    }
    incr upsized $changed
    if {!$changed} {
      break
    }
    read_spef $spef
  }
  set left [over_limit_drivers $slew_limit $margin $report]
  puts "upsize: $upsized steps, [dict size $left] drivers still over the limit less $margin%"
  return $upsized
}
