# Tile floorplan
set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cell area of the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core for the routed utilization after the planned growth
set core_area [expr {$cell_area * $::env(TILE_GROWTH) / $::env(TILE_UTILIZATION)}]
set row_height 0.27
set site_width 0.054
set core_width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Make the die width 0.216 um plus a multiple of 0.432 um, so that the M5 tracks
# fall on themselves when the east copies are mirrored and the site grid still fits
set margin_x 0.432
set margin_y 0.54
set die_width [expr {0.216 + 0.432 * round(($core_width + 2 * $margin_x - 0.216) / 0.432)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {$die_width - 2 * $margin_x}]
puts [format "floorplan: scan netlist %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: %d rows, planned routed utilization %.1f%%" \
  [expr {round($core_height / $row_height)}] \
  [expr {100.0 * $cell_area * $::env(TILE_GROWTH) / ($core_width * $core_height)}]]

# Create rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Insert taps and end caps with the platform's settings
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
write_db $::env(STAGE_OUTPUT)
