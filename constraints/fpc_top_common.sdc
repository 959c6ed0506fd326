# Top environment

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port delays from the mean register clock arrival
source /opt/signoff/sdc.tcl

# The words that place a port delay on a clock: the clock and the register nearest the
# mean arrival of the top's own registers, as at_mean_arrival finds them with the tiles
# as macros. Flat timing, where every tile register is a register of the top, names the
# same reference registers in ::budget_reference, found by a session of the top alone,
# so that it counts the top's ports from the same point as sign-off.
proc budget_reference {clock} {
  if {[array exists ::budget_reference]} {
    if {![info exists ::budget_reference($clock)]} {
      error "budget_reference: no reference register given for $clock"
    }
    # Propagate the clocks once the tree is built, as at_mean_arrival does when it measures
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      foreach other [all_clocks] {
        if {![$other is_virtual]} {
          set_propagated_clock $other
        }
      }
    }
    set pin $::budget_reference($clock)
    if {$pin eq ""} {
      set words [list -clock $clock]
    } else {
      set found [get_pins -quiet $pin]
      if {[llength $found] != 1} {
        error "budget_reference: $pin names [llength $found] pins, not one"
      }
      set words [list -clock $clock -reference_pin $found]
    }
  } else {
    set words [at_mean_arrival $clock]
  }
  set index [lsearch -exact $words -reference_pin]
  set ::budget_reference_used($clock) [expr {$index < 0 ? "" : [get_full_name [lindex $words [expr {$index + 1}]]]}]
  return $words
}
