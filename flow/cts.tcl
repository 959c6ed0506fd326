# Clock tree
source flow/load.tcl

# Build the tree on M5 wires with LVT buffers
# The platform's clock wire model is 51 ohm/um, while the tree routes on M4 to M6 at about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_clock_inverters

# Build the tree on the root net alone
# Each clock gate copy drives its own compact cluster of registers, so the gated nets get no buffers.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) \
  -clk_nets [$root_net getName] -sink_clustering_enable -apply_ndr none -repair_clock_nets
report_clock_skew

# Legalize the tree's buffers
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sort the register clock pins into gated and free ones
proc clock_pins {} {
  set gated {}
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gated $iterm
    } else {
      lappend free $iterm
    }
  }
  return [list $gated $free]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# Delay the free registers of each leaf net to the gated registers' mean arrival
# A gated register sees the clock gate's own delay after the leaf buffer, so free registers on
# the same leaf would capture early by that much and need hold buffers on every path into them.
set delay_cell [lindex $::env(CTS_BUFS) 0]
set inserted 0
for {set round 1} {$round <= 2} {incr round} {
  lassign [clock_pins] gated free
  set target [mean_arrival $gated]
  set leaves [dict create]
  foreach iterm $free {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set count 0
  dict for {net iterms} $leaves {
    if {$target - [mean_arrival $iterms] < $::env(CTS_BALANCE_PS)} {
      continue
    }
    set pins [lmap iterm $iterms {get_pins [$iterm getName]}]
    insert_buffer -buffer_cell $delay_cell -net [get_nets $net] -load_pins $pins \
      -buffer_name clkdelay_${round}_$count -net_name clkdelay_net_${round}_$count
    incr count
  }
  puts "clock balance: round $round, gated mean [format %.1f $target] ps, free mean [format %.1f [mean_arrival $free]] ps, $count leaf nets delayed"
  incr inserted $count
  detailed_placement
  estimate_parasitics -placement
}
lassign [clock_pins] gated free
puts "clock balance: $inserted delay buffers, gated mean [format %.1f [mean_arrival $gated]] ps, free mean [format %.1f [mean_arrival $free]] ps"
# No skew report here: with the clock gates sized for their span, report_clock_skew after the
# balance stopped this session on an assertion inside OpenSTA (ClkSkews::reportClkSkew), every
# time. The routed tile's skew is reported by make tile-clock-report.
report_worst_slack -max
report_worst_slack -min
write_db [file rootname $::env(STAGE_OUTPUT)]_tree.odb

# Repair setup at SS with margin, then hold at SS and FF with margin for flat timing
# Setup repair is bounded here, since the routed parasitics of the next stage move the paths again.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_iterations $::env(SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(STAGE_OUTPUT)
