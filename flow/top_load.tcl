# Top session setup
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load SS for setup and SS and FF for hold, each with the tile's own view
define_corners SS FF
foreach lib [concat $::env(LIB_SS) $::env(TILE_LIB_SS)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $::env(LIB_FF) $::env(TILE_LIB_FF)] {
  read_liberty -corner FF $lib
}

# Read the previous stage and the constraints
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)

# Hold every pin to the cells' slew limit of 320 ps, the tiles' pins too
# The tiles' views carry no limit, so repair left slews of up to 0.73 ns on
# long nets into their scan inputs, where the first cell inside reads them.
set_max_transition 320 [current_design]

# Set the wire model, the cells that stay unused and the layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]

# Free the delay cells for hold repair
# The kit bars every fractional-drive cell, these too. The spine's hold
# misses come from clock-gate skew of up to 130 ps, which the smallest
# buffer mends only in chains of five or more.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
