# Port buffers and placement repair
source flow/load.tcl
estimate_parasitics -placement

# Buffer every port, then repair slew, load and fanout
# The capacitance margin covers the typical corner, whose limits the flow does not load.
buffer_ports -inputs -outputs
repair_design -cap_margin $::env(CAP_MARGIN)

# Give each constant output its own tie cell
# Outputs that share one tie net read as shorts between the ports once the tile is placed at the top.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getBTerms]] < 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set tie_master [[$driver getInst] getMaster]
  set tie_pin [[$driver getMTerm] getName]
  foreach other [lrange [$net getBTerms] 1 end] {
    set name [$other getName]
    set tie [odb::dbInst_create $block $tie_master tie_[regsub -all {\W} $name _]]
    set tie_net [odb::dbNet_create $block tie_net_[regsub -all {\W} $name _]]
    $other disconnect
    $other connect $tie_net
    [$tie findITerm $tie_pin] connect $tie_net
    set location [[$driver getInst] getLocation]
    $tie setLocation [lindex $location 0] [lindex $location 1]
    $tie setPlacementStatus PLACED
    puts "resize: own tie cell for $name"
  }
}

# Repair setup at the slow corner before the tree, with ideal clocks
repair_timing -setup -verbose
report_worst_slack -max
report_tns
write_db $::env(STAGE_OUTPUT)
