# Stage session setup
set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Load the corners, SS for setup and SS and FF for hold
define_corners SS FF
foreach lib $::env(LIB_SS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(LIB_FF) {
  read_liberty -corner FF $lib
}

# Read the previous stage
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)

# Limit fanout in the flow only, so that repair builds trees for the reset and shift enable
# nets of over 10,000 loads rather than rebuffering each as one Steiner tree
set_max_fanout $::env(MAX_FANOUT) [current_design]

# Set the wire model and the cells that stay unused
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
