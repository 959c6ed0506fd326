# The top's budget reference registers for one mode and corner, found as sign-off finds them
# The top's layout in OpenROAD, its tiles macros with their timing views, so that the mean
# arrival counts the top's own registers only, as sign-off counts them. Flat timing then counts the top's port budgets from the same
# registers, since in its flat netlist every tile register is a register of the top.
set mode $::env(REFERENCE_MODE)
set corner $::env(REFERENCE_CORNER)
proc give_up {message} {
  puts "budget_reference $::mode $::corner: FAIL $message"
  exit 2
}
foreach lib $::env(REFERENCE_LIBS) {
  read_liberty $lib
}
# The layout database, so that the tiles are macros and stay out of the mean, as at sign-off
if {[catch {read_db $::env(REFERENCE_DB)} message]} {
  give_up "read_db: $message"
}
if {$::env(REFERENCE_SPEF) ne "" && [catch {read_spef $::env(REFERENCE_SPEF)} message]} {
  give_up "read_spef: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(REFERENCE_SDC)} message]} {
  puts $::errorInfo
  give_up "read_sdc $::env(REFERENCE_SDC): $message"
}
if {![array exists ::budget_reference_used]} {
  give_up "$::env(REFERENCE_SDC) asked for no budget reference"
}
foreach clock [lsort [array names ::budget_reference_used]] {
  # Escape the brackets of bus and array names, so that get_pins takes them literally
  set pin [regsub -all {([][])} $::budget_reference_used($clock) {\\\1}]
  puts "budget_reference $mode $corner: $clock [expr {$pin eq {} ? {-} : $pin}]"
}
