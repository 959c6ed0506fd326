# Top views for one corner
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load only this corner, the tile's view of it included
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
puts "views: $corner from $::env(STAGE_INPUT)"

# Clock the block at its own port in func, with no driving cell
# Case analysis keeps the root multiplexer on clk_core and each tap's idle
# gate shut, as the func constraints do.
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
set_case_analysis 0 [get_pins {u_tap_top.u_gate_inverse/GCLK u_tap_row0.u_gate_inverse/GCLK u_tap_row1.u_gate_inverse/GCLK u_tap_row2.u_gate_inverse/GCLK u_tap_row3.u_gate_inverse/GCLK}]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Annotate the top's own parasitics
read_spef $::env(VIEW_SPEF)

# Write the timing model
write_timing_model -library_name fpc_top_$corner -cell_name fpc_top $views/fpc_top_$corner.lib
puts "views: wrote $views/fpc_top_$corner.lib"

# Write the abstract once
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/fpc_top.lef
  puts "views: wrote $views/fpc_top.lef"
}
