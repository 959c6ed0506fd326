# Top clock tree
source flow/top_load.tcl

# Build the trunk from the root multiplexer to the five taps, then each tap's tree
# The taps' gates and the multiplexer stay where the floorplan put them. Each row tap drives only
# its two tiles, whose own trees the tiles' timing views carry as insertion delay.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_nets [list root_clk top_clk u_tap_row0.tap_clk u_tap_row1.tap_clk u_tap_row2.tap_clk u_tap_row3.tap_clk]

# Add the branch behind each functional clock gate, which gets no tree unless it is listed
# The gates count as macros to the tree builder. Its default clusters them over up to 290 um of
# the spine, which ran one branch 150 um north and back, so the clusters are kept small.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_tap_* [$inst getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $clock_nets] clock nets"
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) \
  -sink_clustering_enable -macro_clustering_max_diameter 20 -macro_clustering_size 2 -balance_levels \
  -apply_ndr none -repair_clock_nets
report_clock_skew
detailed_placement

# Register clock pins among a net's loads
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Mean place of some pins' cells, in um
proc center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
}

# Half-perimeter of some pins' cells, in um
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Time the tree at SS with its own clocks
source flow/top_clock_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [port_registers]
report_port_skew "after the tree" $registers
report_clock_slew "after the tree"

# Put every register behind a leaf buffer of its own compact group
# The tree builder clustered the spine's ungated registers over up to 140 um and hung them on
# trunk buffers, and its long-wire buffers drove registers over 170 um. Those pins read up to
# 163 ps of slew at TT, and their registers arrived up to 86 ps ahead of the rest. Registers on
# such a net are cut into groups along the spine, each within a small span, and each group gets
# a leaf buffer at its center.
#
# A net whose registers lie far from their driver gets a leaf buffer at them too. The tree's
# long-wire repair left one register of the result merge 102 um above the BUFx12 that drove it
# alone, at 81.8 ps of slew at SS on placement parasitics, on a net that passed the span rule.
# A leaf buffer placed midway on such a run left its registers 80 um away at 81.4 ps, so the
# leaf goes to the registers and the long wire stays on the stronger driver's side.
set leaf_cell [lindex $::env(CTS_BUFS) 1]
set leaf_span 30
set leaf_size 12
set leaf_reach 40

# Manhattan distance in um from a net's driver to a point, 0 for a net driven by a port
proc driver_distance {net point} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set box [[$driver getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  return [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
}

set nets 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [register_loads $net]
  if {![llength $loads]} {
    continue
  }
  # Count the other loads, the tree's dummy loads aside
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clkload* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  set trunk [expr {$others > [llength $loads]}]
  set far [expr {[driver_distance $net [center $loads]] > $leaf_reach}]
  if {!$trunk && !$far && [span $loads] <= $leaf_span} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] yMin] - [[[$b getInst] getBBox] yMin]}
  }}} $loads]
  set groups {}
  set group {}
  foreach iterm $loads {
    if {[llength $group] && ([llength $group] >= $leaf_size || [span [concat $group [list $iterm]]] > $leaf_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
  }
  lappend groups $group
  set name [$net getName]
  foreach group $groups {
    set pins [lmap iterm $group {get_pins [$iterm getName]}]
    set place [center $group]
    insert_buffer -buffer_cell $leaf_cell -net [get_nets $name] -load_pins $pins -location $place \
      -buffer_name clkleaf_ -net_name clkleaf_net_
    incr leaves
  }
  incr nets
}
puts "cts leaves: $leaves leaf buffers on $nets clock nets"
detailed_placement

estimate_parasitics -placement
report_port_skew "after the leaf buffers" $registers
report_clock_slew "after the leaf buffers"

# Delay the early port registers to the mean arrival, one leaf net at a time
# Sign-off holds every port register within 55.5 ps (5% of the period) of the mean arrival. Each
# round gives the port registers of a net that arrive over 20 ps early a delay buffer of their own,
# ahead of timing repair, so that routing keeps them well inside that limit.
set delay_cell [lindex $::env(CTS_BUFS) 0]
set tolerance 20
set delays 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [report_port_skew "before round $round" $registers] times center
  set early {}
  foreach name $registers {
    if {[dict exists $times $name] && [dict get $times $name] < $center - $tolerance} {
      set pin $::clock_pin($name)
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {name pins} $early {
    set group [lmap pin $pins {sta::sta_to_db_pin $pin}]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [center $group] -buffer_name clkdelay_ -net_name clkdelay_net_
    incr delays
  }
  puts "cts balance: round $round, [dict size $early] delay buffers"
  detailed_placement
  estimate_parasitics -placement
}
puts "cts balance: $delays delay buffers"
report_port_skew "after balancing" $registers
report_clock_slew "after balancing"
report_clock_skew
write_db [file rootname $::env(STAGE_OUTPUT)]_tree.odb

# Let the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew with the same margin as before the tree, then setup at SS, then hold at SS and FF
repair_design -slew_margin 30
repair_timing -setup -max_iterations $::env(SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_port_skew "after repair" $registers
report_clock_slew "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(STAGE_OUTPUT)
