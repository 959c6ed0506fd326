# Clear lines of the routed top, one corner a session
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(LINES_CORNER)
define_corners $corner
foreach lib $::env(LINES_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(LINES_DB)

# Count the port budgets from the built tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(LINES_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(LINES_SPEF)]} {
  error "eco_lines: no parasitics $::env(LINES_SPEF)"
}
read_spef $::env(LINES_SPEF)

# Report each counter's line, in the libraries' unit of time (ps): the worst slack of any path through it, that at its clock gate's
# enable, and the worst slew and length of its nets
set check [expr {$corner eq "FF" ? "min" : "max"}]
set missing 0
for {set counter 0} {$counter < 8} {incr counter} {
  set nets [get_nets -quiet "eco_clear_n_${counter} eco_clear_n_${counter}_*"]
  set gate [get_pins -quiet "u_status.g_counter\\\[$counter\\\].u_gate.u_icg/ENA"]
  if {[llength $nets] < 2 || [llength $gate] != 1} {
    puts "eco_lines: FAIL counter $counter has [llength $nets] line nets and [llength $gate] gate enables"
    incr missing
    continue
  }
  set slack 1e30
  set slew 0.0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set value [get_property $pin slack_$check]
        if {$value ne "" && $value < $slack} {
          set slack $value
        }
      } else {
        foreach transition {rise fall} {
          set value [get_property $pin slew_max_$transition]
          if {$value ne "" && $value > $slew} {
            set slew $value
          }
        }
      }
    }
  }
  puts [format "eco_lines: %s counter %d %s slack through its line %+.1f ps, at its gate enable %+.1f ps, worst slew %.1f ps on %d nets" \
    $corner $counter $check $slack [get_property $gate slack_$check] $slew [llength $nets]]
}
if {$missing} {
  error "eco_lines: $missing counters without a line"
}
