# Top clock reports

# Port registers of the functional mode, the test clock controller's aside
# The controller runs on the root clock ahead of the taps, as the clock plan puts it.
# test_mode and scan_en are held in every mode, while the flow leaves them free.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core scan_clk test_mode scan_en}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return [lsearch -all -inline -not [dict keys $registers] u_test_clock_ctrl.*]
}

# Register clock arrivals in ps at one corner, SS unless a session names another, mean of early and late
if {![info exists ::clock_report_corner]} {
  set ::clock_report_corner SS
}
proc arrivals {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    dict set times [get_full_name [$pin instance]] [expr {[dict get $corners $::clock_report_corner] * 1e12}]
    set ::clock_pin([get_full_name [$pin instance]]) $pin
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_port_skew {label registers} {
  set times [arrivals]
  set center [mean [dict values $times]]
  set offsets [lmap name $registers {
    if {![dict exists $times $name]} continue
    expr {[dict get $times $name] - $center}
  }]
  set over [llength [lmap offset $offsets {if {abs($offset) <= 55.5} continue; set offset}]]
  puts [format "cts port skew %s: %d registers, mean %.1f ps; %d port registers from %.1f to %.1f ps off it, %d beyond 55.5 ps" \
    $label [dict size $times] $center [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over]
  return [list $times $center]
}

proc report_clock_slew {label} {
  set worst 0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60} {
      incr over
    }
  }
  puts [format "cts clock slew %s: %d register clock pins, worst %.1f ps at %s, %d over 60 ps at %s" \
    $label [llength $pins] $worst $worst_pin $over $::clock_report_corner]
}
