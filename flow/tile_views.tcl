# Tile views for one corner
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load only this corner, so that no arc takes another corner's delay
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
puts "views: $corner from $::env(STAGE_INPUT)"

# Clock the tile at its own port, with no driving cell
# A driving cell on clk would be counted into every arc of the model and
# hide hold at the top.
create_clock -name clk -period 1111 [get_ports clk]
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Annotate parasitics from the tile's own SPEF, by extraction of a routed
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
write_timing_model -library_name fpc_tile_$corner -cell_name fpc_tile $views/fpc_tile_$corner.lib
puts "views: wrote $views/fpc_tile_$corner.lib"

# Write the abstract once
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/fpc_tile.lef
  puts "views: wrote $views/fpc_tile.lef"
}
