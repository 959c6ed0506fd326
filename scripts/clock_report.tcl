# Clock insertion delay and skew
# Reads one corner at a time, since several loaded corners mix their clock latencies.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $::env(CLOCK_CORNER)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $::env(CLOCK_CORNER) $lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Time the design once, since a property read ahead of the first update crashes the session
report_worst_slack -max

# Trace a clock pin up through buffers and inverters to a clock gate or the port
proc behind_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock_report: [$iterm getName] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $name]} {
      error "clock_report: [$driver getName] of $name drives a clock"
    }
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set iterm $term
        break
      }
    }
  }
  error "clock_report: clock path deeper than 32 cells"
}

# Collect the rising-edge arrival at every register's clock pin
# The top's clock passes multiplexers and tap gates, so its registers are not sorted into gated and free.
if {![info exists ::env(CLOCK_TRACE)]} {
  set ::env(CLOCK_TRACE) 1
}
set gated {}
set free {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    error "clock_report: [$inst getName] has no CLK pin"
  }
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_report: no clock arrival at [$iterm getName]"
  }
  if {$::env(CLOCK_TRACE) && [behind_gate $iterm]} {
    lappend gated $arrival
  } else {
    lappend free $arrival
  }
}
if {[llength $gated] + [llength $free] == 0} {
  error "clock_report: no registers"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Report insertion delay and skew
set all [concat $gated $free]
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts [format "clock_report: %s, %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $::env(CLOCK_CORNER) [llength $all] $low $high [mean $all] [expr {$high - $low}]]
if {[llength $gated] > 0} {
  puts [format "clock_report: %s, %d gated registers, %.1f to %.1f ps, mean %.1f ps" $::env(CLOCK_CORNER) \
    [llength $gated] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [mean $gated]]
}
if {[llength $free] > 0} {
  puts [format "clock_report: %s, %d free registers, %.1f to %.1f ps, mean %.1f ps" $::env(CLOCK_CORNER) \
    [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] [mean $free]]
}
