# Block views for one corner
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set level $::env(VIEW_LEVEL)
set cell fpc_$level
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load only this corner, so that no arc takes another corner's delay
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
puts "views: $level $corner from $::env(STAGE_INPUT)"

# Clock the block at its own port, with no driving cell
# A driving cell on the clock would be counted into every arc of the model and
# hide hold at the level above.
if {$level eq "top"} {
  set clock clk_core
  set clock_port clk_core
  create_clock -name clk_core -period 1111 [get_ports clk_core]

  # Keep the root multiplexer on clk_core and each tap's idle gate shut, as the func constraints do
  set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
  set_case_analysis 0 [get_pins {u_tap_top.u_gate_inverse/GCLK u_tap_row0.u_gate_inverse/GCLK u_tap_row1.u_gate_inverse/GCLK u_tap_row2.u_gate_inverse/GCLK u_tap_row3.u_gate_inverse/GCLK}]
  set propagated 1
} else {
  set clock clk
  set clock_port clk
  create_clock -name clk -period 1111 [get_ports clk]
  set propagated $::env(VIEW_PROPAGATED)
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Annotate parasitics from the block's own SPEF, by extraction of a routed
# database, or by the placement estimate
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write the timing model
set model $views/${cell}_$corner.lib
write_timing_model -library_name ${cell}_$corner -cell_name $cell $model.nominal
puts "views: wrote the nominal model"

# Time every input at zero delay, without and then with the 5% derates of the
# block's constraints
# write_timing_model leaves set_timing_derate out, so the model's setup and hold
# values lack what the derates add inside the block: the capture clock's tree
# and the data path from the pin. Flat timing read hold up to 13 ps worse than
# the top did on such a model. The loss is measured here for each input, data
# edge and check, and added to the model's value.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne $clock_port} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $clock $inputs

proc input_slacks {} {
  set slacks {}
  foreach port $::inputs {
    foreach edge {rise fall} {
      foreach side {min max} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set slacks [get_name $port] $edge $side $slack
        }
      }
    }
  }
  return $slacks
}

set nominal [input_slacks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set derated [input_slacks]
puts "views: timed [dict size $nominal] inputs without and with derates"

# Add each loss to the model's setup and hold values, in ps
set source [open $model.nominal r]
set target [open $model w]
set pin ""
set check ""
set edge ""
set patched 0
set worst 0.0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> type]} {
    set check [dict get {setup max hold min} $type]
  } elseif {[regexp {timing_type} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {(rise|fall)_constraint\((.*)\)} $line -> edge template]} {
    if {$template ne "scalar"} {
      error "views: $pin has a $template table, only scalar checks can be corrected"
    }
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    if {![dict exists $nominal $pin $edge $check] || ![dict exists $derated $pin $edge $check]} {
      error "views: no $check path from $edge of $pin, so its check cannot be corrected"
    }
    set loss [expr {[dict get $nominal $pin $edge $check] - [dict get $derated $pin $edge $check]}]
    set line [format "%s%.5f%s" $head [expr {$value + $loss}] $tail]
    set worst [expr {max($worst, $loss)}]
    incr patched
  }
  puts $target $line
}
close $source
close $target
file delete $model.nominal
puts [format "views: derate loss added to %d setup and hold values, at most %.1f ps" $patched $worst]
puts "views: wrote $model"

# Write the abstract once
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
  puts "views: wrote $views/$cell.lef"
}
