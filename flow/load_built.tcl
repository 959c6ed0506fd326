# Stage session setup once the clock tree is built

# Let the port budgets follow the tree's mean register arrival
set ::clock_tree_built 1
if {[info exists ::env(LOAD_SCRIPT)]} {
  source $::env(LOAD_SCRIPT)
} else {
  source flow/load.tcl
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
