# Top floorplan

set_thread_count $::env(THREADS)

# Read the kit, the tile abstract and the netlist
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_verilog $::env(STAGE_INPUT)
link_design fpc_top

# Drop the nets of unused tile outputs
# One tie cell inside the tile drives its constant outputs (res_data[60:58]),
# so three nets of their own at the top are shorted through the tile.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && ![llength [$net getBTerms]]} {
    set iterm [lindex $iterms 0]
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
}
puts "floorplan: dropped the nets of $dropped unused tile outputs"

# Floorplan grid
set site_width 0.054
set row_height 0.270
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster fpc_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# Spine, channels and margins
# The spine carries about 530 vertical nets at any height and the spine
# cells beside them. At 24 um, global routing overflowed on M3 and M5 where
# the 504 result nets end in the merge and the shape counters, so the spine
# is half as wide again. The south margin (45 rows) carries the fail-stream
# fan-in from the pins under the inner edges of the bottom tiles, about 140
# nets a side on half the M4 and M6 tracks. The north margin (24 rows) holds
# the buffers of the bus outputs.
set spine_width [snap_up 36.0 $site_width]
set row_pitch [snap_up [expr {$tile_height + 8.0}] $row_height]
set channel [expr {$row_pitch - $tile_height}]
set south_margin [expr {45 * $row_height}]
set north_margin [expr {24 * $row_height}]

set spine_east [expr {$tile_width + $spine_width}]
puts [format "floorplan: tile %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $tile_width $tile_height $spine_width $channel]

# Provisional rows, so that place_macro can put the tile pins on tracks
set rough_width [expr {2 * $tile_width + $spine_width + 1.0}]
set rough_height [expr {$south_margin + 4 * $row_pitch + $north_margin}]
initialize_floorplan -die_area [list 0 0 $rough_width $rough_height] \
  -core_area [list 0 0 $rough_width $rough_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the tiles
# West tiles face the spine with their east edge. The east column is the
# same abstract mirrored about the y axis.
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$south_margin + $row * $row_pitch}]
  place_macro -macro_name u_tile_w$row -location [list 0 $y] -orientation R0
  place_macro -macro_name u_tile_e$row -location [list $spine_east $y] -orientation MY
}

# Fit the die to the tiles as they landed on the tracks
set west_edge 1e9
set east_edge 0
set north_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, double([$box xMin]) / $dbu)}]
    set east_edge [expr {max($east_edge, double([$box xMax]) / $dbu)}]
    set north_edge [expr {max($north_edge, double([$box yMax]) / $dbu)}]
  }
}
set die_width [snap_up [expr {$east_edge + $west_edge}] $site_width]
set die_height [snap_up [expr {$north_edge + $north_margin}] $row_height]

# Rows for the final die
# The rows stop two rows short of the south and north edges, so that the
# outer rails lie inside the die and keep their vias.
set row_inset [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_inset $die_width [expr {$die_height - $row_inset}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Cut the channel rows
# A channel carries only the bus between its tiles and the test nets to
# the west edge. Its rows stay only at the west end, for the buffers of the
# test pins, and where it opens into the spine.
set site_dbu [expr {round($site_width * $dbu)}]
set pin_room [expr {round(4.0 / $site_width)}]
set tile_rows {}
set spine_low 0
set spine_high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match u_tile_w* [$inst getName]]} {
    lappend tile_rows [list [$box yMin] [$box yMax]]
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } elseif {[string match u_tile_e* [$inst getName]]} {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
}
set tile_rows [lsort -integer -index 0 $tile_rows]
set spine_first [expr {($spine_low + $site_dbu - 1) / $site_dbu}]
set spine_sites [expr {$spine_high / $site_dbu - $spine_first}]

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set index 0} {$index < 3} {incr index} {
    set low [lindex $tile_rows $index 1]
    set high [lindex $tile_rows [expr {$index + 1}] 0]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set y [$box yMin]
      odb::dbRow_destroy $row
      odb::dbRow_create $block ${name}_west $site 0 $y $orient HORIZONTAL $pin_room $site_dbu
      odb::dbRow_create $block ${name}_spine $site [expr {$spine_first * $site_dbu}] $y $orient \
        HORIZONTAL $spine_sites $site_dbu
      incr cut
    }
  }
}
puts "floorplan: cut $cut channel rows to the west end and the spine"

# Report the tiles
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-10s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

write_db $::env(STAGE_OUTPUT)
