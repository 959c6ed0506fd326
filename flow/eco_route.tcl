# Routing of an ECO on a routed database

# Note each cell's master before the edits, and open the global routes for them
proc eco_begin {} {
  global eco_masters
  set eco_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
}

# Legalize new and resized cells alone, route their nets again and fill
# A threshold swap keeps the footprint and the pins, so its nets keep their wires.
proc eco_finish {drc_report} {
  global eco_masters
  set block [ord::get_db_block]
  set moved {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $eco_masters $name]} {
      lappend moved $inst
    } elseif {[regsub {_(L|SL|R)$} [dict get $eco_masters $name] ""] ne [regsub {_(L|SL|R)$} $master ""]} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Route every net again where the stage asks for it. With the old wires in
  # place, the router found no access point on pins of untouched nets near
  # the tile's new cells (DRT-1231), which a route from scratch finds.
  if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $moved] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental

  set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
