# Stand-alone constraints for one mode and corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_MODE_SDC)
set output $::env(HANDOFF_OUTPUT)

# Load one corner and the final layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
puts "handoff: $mode at $corner from $source_sdc"

# Read the mode's constraints with the clock tree built, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
source $source_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Read the parasitics again, because a set_load in the constraints drops the annotation of its net
read_spef $::env(HANDOFF_SPEF)

# Record the slack that the committed constraints give
source flow/handoff_slack.tcl
write_slack $::env(HANDOFF_FIGURES)

# Write what the timer holds
write_sdc -no_timestamp -digits 6 $output.raw

# Clock arrival at a pin, from the clock's edge, early (min) or late (max)
proc arrival {pin clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name at] && $name eq $clock && $at eq $mark} {
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no propagated arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# Turn each delay that counts from a reference pin into a number from the clock's edge
# An input arrives that much after the clock reaches the pin, and an output is captured outside when
# the clock reaches it, so its delay shrinks by the arrival. The timer takes the late arrival at the
# pin for -max and the early one for -min, in both directions.
proc resolve {line} {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
      -> command direction delay middle pin_name rest]} {
    return [list $line]
  }
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    error "reference pin $pin_name matches [llength $pins] pins"
  }
  regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $middle -> clock
  set edge [expr {[string match "*-clock_fall*" $middle] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" "$middle "]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
    set middle "$middle -max"
  }
  # A generated clock brings its insertion from the master to every port, and with a reference pin
  # the timer credits the clock path that the port's register shares with that pin. A number can hold
  # neither. Give it the full latency and the arrival that is safe for each check, so that such a
  # delay is never optimistic.
  set generated [[sta::find_clock $clock] is_generated]
  if {$generated} {
    append middle " -source_latency_included -network_latency_included"
  }
  set lines {}
  foreach side $sides {
    set arrival_side $side
    if {$generated} {
      set arrival_side [expr {($side eq "max") == ($direction eq "input") ? "max" : "min"}]
    }
    set offset [sta::time_sta_ui [arrival $pins $clock $edge $arrival_side]]
    set value [format %.6f [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]]
    lappend lines "$command $value [regsub -- {-(min|max)( |$)} $middle "-$side "] $rest"
  }
  return $lines
}

# Collect the reason written above each exception and case analysis in the committed files
proc reasons {file} {
  set found {}
  set comment {}
  set commands 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set text [string trim $line]
    if {[string match "#*" $text]} {
      if {$commands} {
        set comment {}
        set commands 0
      }
      lappend comment $text
      continue
    }
    set commands [expr {$text ne ""}]
    if {[regexp {^source (\S+)$} $text -> inner] && [file pathtype $inner] eq "relative"} {
      set found [concat $found [reasons $inner]]
      set comment {}
    } elseif {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups)} $text]} {
      lappend found [list $file $comment $text]
    } elseif {$text eq ""} {
      set comment {}
    }
  }
  close $stream
  return $found
}

# Write the stand-alone file
set raw [open $output.raw]
set lines [split [read $raw] \n]
close $raw
set stream [open $output w]
puts $stream "# Elver-FPC [sta::get_name [sta::top_instance]], $mode mode, $corner corner"
puts $stream "# Written by flow/handoff_sdc.tcl with write_sdc from $source_sdc on $::env(HANDOFF_DB)."
puts $stream "# Times are in ps and capacitances in fF, the units of the kit's Liberty files."
puts $stream "# Port delays count from the clock's edge. They include the mean clock arrival at the block's"
puts $stream "# registers at this corner, so each corner has its own file."
puts $stream "#"
puts $stream "# Exceptions and case analysis, each with the reason given in the committed constraints:"
foreach entry [reasons $source_sdc] {
  lassign $entry file comment text
  puts $stream "#"
  foreach note $comment {
    puts $stream "#   [string trimleft [string range $note 1 end]]"
  }
  puts $stream "#     $text"
}
set resolved 0
foreach line $lines {
  if {[string match "*-reference_pin*" $line]} {
    incr resolved
  }
  foreach out [resolve $line] {
    puts $stream $out
  }
}
close $stream
file delete $output.raw
puts "handoff: wrote $output, $resolved port delays resolved from reference pins"
