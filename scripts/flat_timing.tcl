# Flat timing, one mode and corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set prefix $::env(FLAT_OUT)/${mode}_$corner
set ps 1e12
set started [clock seconds]
sta::set_thread_count $::env(FLAT_THREADS)

proc step {message} {
  puts [format "flat %s %s: %4d s  %s" $::mode $::corner [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

# Stop on a fault, with no result file, so that the run counts as failed
proc give_up {message} {
  puts "flat $::mode $::corner: FAIL $message"
  flush stdout
  exit 2
}

proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * $::ps}]]
}

# Keep the figures for the summary
set results [open $prefix.partial w]
proc result {key value} {
  puts $::results "$key $value"
}

# Load the corner's libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
step "read [llength $::env(FLAT_LIBS)] libraries"

# Read both netlists and link the top
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design $::env(FLAT_TOP)} message]} {
  give_up "link_design $::env(FLAT_TOP): $message"
}
step "linked $::env(FLAT_TOP)"

# Check that every listed copy of the block is linked to its netlist, and that no copy is left out
set block $::env(FLAT_BLOCK)
foreach name $instances {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    give_up "the top has no instance $name"
  }
  if {[$inst is_leaf] || [get_name [$inst cell]] ne $block} {
    give_up "$name is not linked to the netlist of $block"
  }
}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set inst [$children next]
  if {[get_name [$inst cell]] eq $block && [get_name $inst] ni $instances} {
    give_up "[get_name $inst] is a copy of $block that is not listed"
  }
}
$children finish

# Refuse black boxes with connections. Tap and filler cells have no Liberty view and no pins.
set physical 0
set cells 0
foreach inst [sta::network_leaf_instances] {
  incr cells
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected} {
    give_up "[get_full_name $inst] ([get_name [$inst cell]]) has no Liberty view"
  }
  incr physical
}
step "$cells cells, [llength $instances] copies of $block, $physical physical-only cells without a view"
result cells $cells

# Read the top's parasitics, then each copy's under its instance
# The top's file must come first. Reading it cuts every net that crosses into a copy back to its
# top part, and each copy's file then joins its own part to it.
proc read_parasitics {} {
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    give_up "read_spef $::env(FLAT_TOP_SPEF): $message"
  }
  foreach name $::instances {
    if {[catch {read_spef -path $name $::env(FLAT_BLOCK_SPEF)} message]} {
      give_up "read_spef -path $name $::env(FLAT_BLOCK_SPEF): $message"
    }
  }
}
set parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$parasitics} {
  read_parasitics
  step "read parasitics of the top and [llength $instances] copies"
} else {
  step "NO PARASITICS: pin loads only, as asked by --no-spef"
}

# Read the mode's constraints
# The SDC propagates every clock and measures the port budgets from the mean register arrival
# when clock_tree_built is set. Clock reconvergence pessimism removal is switched off meanwhile,
# because its tags for each register make that timing update several times slower, and the
# arrivals it measures are the same without it.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
# The top's port budgets count from the registers that a session of the top alone chose,
# given as CLOCK=PIN words, with PIN "-" where that clock reaches none of the top's registers
# Words are split at spaces, not read as a Tcl list, so that escaped brackets in names stay
foreach word [split [string trim $::env(FLAT_REFERENCE)] " "] {
  if {$word eq ""} {
    continue
  }
  if {![regexp {^([^=]+)=(.+)$} $word -> clock pin]} {
    give_up "unreadable budget reference $word"
  }
  set ::budget_reference($clock) [expr {$pin eq "-" ? "" : $pin}]
}
if {$::clock_tree_built && ![array exists ::budget_reference]} {
  give_up "no budget reference registers given"
}
if {[array exists ::budget_reference]} {
  step "budget references: [join [lmap clock [lsort [array names ::budget_reference]] {string cat $clock = $::budget_reference($clock)}] {, }]"
}
sta::set_crpr_enabled 0
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  puts $::errorInfo
  give_up "read_sdc $::env(FLAT_SDC): $message"
}
sta::set_crpr_enabled 1
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  if {$::clock_tree_built && ![$clock is_virtual] && ![$clock is_propagated]} {
    give_up "the SDC left clock [get_name $clock] ideal"
  }
}
if {![llength $clocks]} {
  give_up "$::env(FLAT_SDC) defines no clock"
}
step "read $::env(FLAT_SDC), clocks [join $clocks {, }], [expr {$::clock_tree_built ? {propagated} : {IDEAL}}]"

# Wire capacitance of a net, from report_net
proc wire_cap {net} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  # One value, or a minimum and a maximum joined by a dash
  if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?} $text -> low high]} {
    give_up "no wire capacitance in the report of [get_full_name $net]"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

# Read the parasitics again, because a set_load in the SDC drops the annotation of its net
# The timing is updated first. Without that, the second read of each copy's SPEF added its
# wires to the first: the wire capacitance inside the tiles doubled, and a tile path with
# +52 ps alone read -323 ps. The measure of the mean arrival had updated the timing inside
# the SDC until the budget references were given. Afterwards the wire capacitance of sampled
# nets of the first copy is compared with their totals in the block's SPEF, and any
# difference over 1% stops the session. (Reading a net's report before the second read
# keeps that net from doubling, so the comparison is made only after it.)
if {$parasitics} {
  sta::set_crpr_enabled 0
  sta::worst_slack_cmd max
  sta::set_crpr_enabled 1
  read_parasitics
  set sample_file $::env(FLAT_BLOCK_SAMPLE)
  if {![file readable $sample_file]} {
    give_up "no sample of the block's nets at $sample_file"
  }
  set stream [open $sample_file]
  set checked 0
  set off 0
  while {[gets $stream line] >= 0} {
    lassign $line name expected
    set net [get_nets -quiet [lindex $instances 0]/$name]
    if {![llength $net]} {
      give_up "sampled net [lindex $instances 0]/$name is not in the flat netlist"
    }
    set cap [wire_cap $net]
    incr checked
    if {abs($cap - $expected) > 0.01 * $expected + 1e-3} {
      incr off
      if {$off <= 3} {
        puts "flat $mode $corner: wire capacitance of [lindex $instances 0]/$name is $cap fF, its SPEF total $expected fF"
      }
    }
  }
  close $stream
  if {!$checked} {
    give_up "the sample of the block's nets is empty"
  }
  if {$off} {
    give_up "$off of $checked sampled nets differ from the block's SPEF by over 1% after the parasitics were read again"
  }
  step "read parasitics again after the SDC, $checked sampled nets of [lindex $instances 0] as in the block's SPEF"
}

# Count the drivers that have no parasitics
if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set stream [open ${prefix}_annotation.rpt w]
  puts $stream $annotation
  close $stream
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      unannotated listed partial]} {
    give_up "report_parasitic_annotation gave no count"
  }

  # Leave out outputs that drive no load, such as the tree's dummy loads, and tie cells, whose
  # constant nets carry no transition
  set dangling 0
  set constant 0
  foreach name [split [string trim $listed] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
      give_up "report_parasitic_annotation names an unknown pin $name"
    }
    set net [$pin net]
    if {$net eq "NULL"
        || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr dangling
    } elseif {[$pin liberty_port] ne "NULL" && [[$pin liberty_port] function] in {0 1}} {
      incr constant
    }
  }
  set unannotated [expr {$unannotated - $dangling - $constant}]
  step "drivers without parasitics $unannotated, partially annotated $partial, limit $::env(FLAT_UNANNOTATED_LIMIT),\
    besides $dangling outputs without a load and $constant tie cells"
  if {$unannotated + $partial > $::env(FLAT_UNANNOTATED_LIMIT)} {
    give_up "[expr {$unannotated + $partial}] drivers lack parasitics, over the limit of $::env(FLAT_UNANNOTATED_LIMIT), see ${prefix}_annotation.rpt"
  }
  result unannotated [expr {$unannotated + $partial}]
} else {
  result unannotated none
}

# Report slack, worst paths and violating endpoints for each check of this corner
foreach side $::env(FLAT_CHECKS) {
  set check [dict get {max setup min hold} $side]
  # The timer returns seconds, and a slack of about 1e30 when no path is constrained
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    give_up "no $check path is constrained"
  }
  set total [sta::total_negative_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  step "$check WNS [in_ps $worst] ps, TNS [in_ps $total] ps, $violations violating endpoints"
  result ${check}_wns [in_ps $worst]
  result ${check}_tns [in_ps $total]
  result ${check}_violations $violations

  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_$check.rpt
  set path_ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 4] {
    set start [[[$path_end path] start_path] pin]
    step [format "  %8s ps  %s -> %s" [in_ps [$path_end slack]] [get_full_name $start] [get_full_name [$path_end pin]]]
  }
}

# Count endpoints that no clock or delay constrains
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set stream [open ${prefix}_unconstrained.rpt w]
puts $stream $unconstrained_report
close $stream
set unconstrained 0
if {[string trim $unconstrained_report] ne ""
    && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained]} {
  give_up "check_setup gave an unexpected report, see ${prefix}_unconstrained.rpt"
}

# List the first few in the log, since any of them fails the run
set listed {}
foreach line [lrange [split [string trim $unconstrained_report] \n] 1 end] {
  if {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
if {[llength $listed] != $unconstrained} {
  give_up "check_setup counted $unconstrained unconstrained endpoints but listed [llength $listed]"
}
step "$unconstrained unconstrained endpoints"
foreach name [lrange $listed 0 4] {
  step "  unconstrained $name"
}
result unconstrained $unconstrained

# Compare the clock arrival at the top's registers with that at the copies' registers
if {$::env(FLAT_SKEW_CLOCK) ne ""} {
  set clock $::env(FLAT_SKEW_CLOCK)
  if {!$::clock_tree_built} {
    step "skew not measured: clocks are ideal"
    result skew ideal
  } else {
    proc group_of {name} {
      foreach inst $::instances {
        if {[string match $inst/* $name]} {
          return $inst
        }
      }
      return top
    }

    # Take each register's mean of early and late arrival, as the port budgets do
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies $clock]} {
      give_up "no register is clocked by $clock"
    }
    set arrival {}
    set groups {}
    dict for {pin corners} [dict get $latencies $clock] {
      set name [get_full_name $pin]
      set time [expr {[lindex [dict values $corners] 0] * $ps}]
      dict set arrival [get_full_name [$pin instance]] $time
      set group [group_of $name]
      dict lappend groups $group $time
      if {$group ne "top"} {
        dict lappend groups tiles $time
      }
    }

    set stream [open ${prefix}_skew.rpt w]
    puts $stream "Clock arrival of $clock at the register clock pins, mean of early and late, in ps"
    puts $stream [format "%-12s %7s %8s %8s %8s" group registers min mean max]
    foreach group [concat top tiles $instances] {
      if {![dict exists $groups $group]} {
        give_up "no register of group $group is clocked by $clock"
      }
      set times [dict get $groups $group]
      set count [llength $times]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
      puts $stream [format "%-12s %7d %8.1f %8.1f %8.1f" $group $count $low $mean $high]
      if {$group in {top tiles}} {
        result arrival_${group} [format %.1f/%.1f/%.1f $low $mean $high]
        step [format "arrival at %s registers: %d, min %.1f, mean %.1f, max %.1f ps" $group $count $low $mean $high]
        set span($group) [list $low $mean $high]
      }
    }
    set offset [expr {[lindex $span(tiles) 1] - [lindex $span(top) 1]}]
    puts $stream [format "\nMean arrival at the tiles' registers less that at the top's: %.1f ps" $offset]
    puts $stream [format "Widest pair, either way: %.1f ps" \
      [expr {max([lindex $span(tiles) 2] - [lindex $span(top) 0], [lindex $span(top) 2] - [lindex $span(tiles) 0])}]]
    result arrival_offset [format %.1f $offset]

    # Take the worst path to each endpoint in the fan-out of a copy's boundary, where it runs between
    # registers of two groups. Skew is the capture register's arrival less the launch register's.
    # The endpoints are found first because a -through search over every boundary pin takes longer
    # than the rest of the session.
    set boundary {}
    foreach inst $instances {
      foreach pin [get_pins $inst/*] {
        if {[$pin port_name] ni $::env(FLAT_BLOCK_CLOCKS)} {
          lappend boundary $pin
        }
      }
    }
    set endpoints [get_fanout -from $boundary -endpoints_only -flat]
    puts $stream "\nPaths between registers of two groups, the worst to each of [llength $endpoints] endpoints in the fan-out of a boundary"
    puts $stream [format "%-6s %-10s %6s %12s %10s %10s %14s" check crossing paths "worst slack" "min skew" "max skew" "skew at worst"]
    foreach side $::env(FLAT_CHECKS) {
      set check [dict get {max setup min hold} $side]
      set crossings {}
      set path_ends [find_timing_paths -path_delay $side -to $endpoints -group_path_count [llength $endpoints] -endpoint_path_count 1]
      foreach path_end $path_ends {
        if {![$path_end is_check]} {
          continue
        }
        set launch [get_full_name [[[[$path_end path] start_path] pin] instance]]
        set capture [get_full_name [[$path_end pin] instance]]
        if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
          continue
        }
        set from [group_of $launch]
        set to [group_of $capture]
        if {$from eq $to} {
          continue
        }
        set kind [expr {$from eq "top" ? "top>tile" : ($to eq "top" ? "tile>top" : "tile>tile")}]
        set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
        dict lappend crossings $kind [list [expr {[$path_end slack] * $ps}] $skew $launch $capture]
      }
      foreach kind {top>tile tile>top tile>tile} {
        if {![dict exists $crossings $kind]} {
          puts $stream [format "%-6s %-10s %6d" $check $kind 0]
          continue
        }
        set paths [lsort -real -index 0 [dict get $crossings $kind]]
        set skews [lmap path $paths {lindex $path 1}]
        lassign [lindex $paths 0] slack skew launch capture
        puts $stream [format "%-6s %-10s %6d %12.1f %10.1f %10.1f %14.1f" $check $kind [llength $paths] $slack \
          [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $skew]
        puts $stream "         worst: $launch -> $capture"
        result cross_${check}_$kind [format %.1f/%.1f/%.1f $slack [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
        step [format "%s %s: %d paths, worst slack %.1f ps, skew %.1f to %.1f ps" $check $kind [llength $paths] $slack \
          [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
      }
    }
    close $stream
    step "skew report in ${prefix}_skew.rpt"
  }
}

# Publish the figures only once every step has passed
result seconds [expr {[clock seconds] - $started}]
close $results
file rename -force $prefix.partial $prefix.result
step "done"
