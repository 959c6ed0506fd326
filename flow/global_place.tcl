# Global placement
source flow/load.tcl

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max

# Drop the partial blockages of the bus strip, which the detailed placer would take as hard
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
write_db $::env(STAGE_OUTPUT)
