# Top stage report
source flow/top_load.tcl
estimate_parasitics -placement
set prefix $::env(REPORT_DIR)/$::env(STAGE)

# Check the constraints
check_setup -verbose > $prefix\_check_setup.txt

# Report setup at SS and hold at SS and FF
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix\_timing.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -digits 1 > $prefix\_hold_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $prefix\_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_electrical.txt
# The timer returns seconds
set ps 1e12
set wns [expr {[sta::worst_slack_cmd max] * $ps}]
set tns [expr {[sta::total_negative_slack_cmd max] * $ps}]
set hold_ss [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * $ps}]
set hold_ff [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * $ps}]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]
puts [format "report: hold WNS %.1f ps at SS, %.1f ps at FF" $hold_ss $hold_ff]

# List the worst paths, overall and into each unit, port and tile
proc path_line {path_end} {
  global ps
  set path [$path_end path]
  set start [[$path start_path] pin]

  # Count the cells on the data path, from the start point to the end point
  set cells {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
    if {$pin eq $start} {
      break
    }
  }
  return [format "%8.1f %6d  %-60s %s" [expr {[$path_end slack] * $ps}] [llength $cells] \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}

set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set stream [open $prefix\_worst_paths.txt w]
puts $stream [format "%8s %6s  %-60s %s" slack cells startpoint endpoint]
foreach path_end [lrange $paths 0 19] {
  puts $stream [path_line $path_end]
}
puts $stream "\nWorst path into each unit"
set seen {}
foreach path_end $paths {
  set unit [lindex [split [get_full_name [[$path_end path] pin]] "./\["] 0]
  if {[lsearch -exact $seen $unit] < 0} {
    lappend seen $unit
    puts $stream [path_line $path_end]
  }
}
close $stream

# Count cells, area and SLVT share, and the spine's own utilization
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spine_west 0
set spine_east 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[string match u_tile_w* [$inst getName]]} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
}
set cells 0
set slvt 0
set area 0.0
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set center [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  if {$center > $spine_west && $center < $spine_east} {
    set spine_area [expr {$spine_area + $cell_area}]
  }
}

# Sum the row area inside the spine
set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {max([$box xMin], $spine_west)}]
  set high [expr {min([$box xMax], $spine_east)}]
  if {$high > $low} {
    set spine_rows [expr {$spine_rows + double($high - $low) * [$box dy] / $dbu / $dbu}]
  }
}
puts [format "report: %d cells, %.1f um2 with taps, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
puts [format "report: spine %.1f um2 of cells in %.1f um2 of rows, utilization %.1f%%" \
  $spine_area $spine_rows [expr {100.0 * $spine_area / $spine_rows}]]

# Estimate global routing congestion
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $prefix\_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "report: setup WNS %.1f ps after global routing" [expr {[sta::worst_slack_cmd max] * $ps}]]
