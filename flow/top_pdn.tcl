# Top power grid

set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Insert taps and end caps
# Rows stop 2 um short of the tiles, so that cells keep clear of the
# tiles' spine-side pins.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bump array
# Bumps sit at a 50 um pitch, centered on the die, VDD where the column
# and row indices add up to an even number. The M8 and M9 straps repeat
# every 10 um in step with the bumps, so that two straps of each net pass
# under every 20 um pad.
set bump_pitch 50.0
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set first_bump_x [expr {$die_width / 2 - ($bump_columns - 1) * $bump_pitch / 2}]
set first_bump_y [expr {$die_height / 2 - ($bump_rows - 1) * $bump_pitch / 2}]
puts [format "pdn: bumps %d x %d, first at %.3f %.3f um" \
  $bump_columns $bump_rows $first_bump_x $first_bump_y]

set top_strap_width 1.6
set top_strap_pitch 10.0
set top_strap_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
# Stripe offsets count from the core edge to the stripe center. The VDD
# strap center lies 2.5 um below and west of each bump center.
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
proc strap_offset {first_bump core_edge} {
  global top_strap_pitch
  set center [expr {$first_bump - $top_strap_pitch / 4 - $core_edge}]
  return [expr {$center - floor($center / $top_strap_pitch) * $top_strap_pitch}]
}

# Standard cell grid
# Rails and M5/M6 straps follow the tile's own grid wherever the top has
# rows. M7 runs over the whole die and takes the tiles' M6 pins.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.864 -pitch 10.816 -offset 1.0 \
  -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset [strap_offset $first_bump_y $core_south] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset [strap_offset $first_bump_x $core_west] \
  -extend_to_boundary

# Connect the layers
# V6 and V8 arrays need a wider cut pitch than pdngen picks, or the
# deck's via spacing fails.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tile grid
define_pdn_grid -name tile -macro -cells fpc_tile -voltage_domains CORE \
  -orient {R0 MY} -grid_over_pg_pins
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check each net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_OUTPUT)
