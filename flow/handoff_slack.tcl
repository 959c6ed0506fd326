# Worst slack overall and on the port paths

proc worst_slack {side args} {
  set slack 1e30
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {min($slack, [$path_end slack])}]
  }
  return $slack
}

# Write the worst slack, that of the port paths, and each endpoint's on them
proc write_slack {path} {
  set stream [open $path w]
  foreach side {max min} {
    puts $stream "$side all [sta::worst_slack_cmd $side]"
    puts $stream "$side inputs [worst_slack $side -from [all_inputs -no_clocks]]"
    puts $stream "$side outputs [worst_slack $side -to [all_outputs]]"
    foreach {scope ends} [list from [list -from [all_inputs -no_clocks]] to [list -to [all_outputs]]] {
      set worst {}
      foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$ends] {
        set name [get_full_name [$path_end pin]]
        set slack [$path_end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
          dict set worst $name $slack
        }
      }
      dict for {name slack} $worst {
        puts $stream "$side $scope:$name $slack"
      }
    }
  }
  close $stream
}
