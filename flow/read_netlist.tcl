# Netlist import
set_thread_count $::env(THREADS)

# Read the technology and the cells
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_SS) {
  read_liberty $lib
}

# Link the synthesized netlist
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)

# Remove the mapper's buffers, which repair rebuilds from placed distances
remove_buffers
write_db $::env(STAGE_OUTPUT)
