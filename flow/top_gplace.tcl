# Top global placement
source flow/top_load.tcl

# Place the spine for timing, tiles and clock cells fixed
# Routability mode is left off: it inflates cells against the spine's
# through-wires, which no cell spreading can relieve.
# A smaller step limit keeps the top-level region from diverging (GPL-0307),
# where a few thousand free cells share the die with the fixed tiles.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -max_phi_coef 0.95

# Release the spine regions
# The detailed placer admits no other cell into a region, which would push
# the units' logic and every later buffer out of the register bands. The
# registers have their places now, so the regions go.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(STAGE_OUTPUT)
