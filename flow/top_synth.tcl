# Top synthesis
yosys -import

set out_dir $::env(STAGE_DIR)

# Read the cell libraries as black boxes
foreach lib $::env(LIB_SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the top with the tile as a hardened block
read_slang --top fpc_top --ignore-assertions --blackboxed-module fpc_tile {*}$::env(RTL_FILES)
hierarchy -check -top fpc_top

# Keep the kit cells of the clock and gate wrappers
setattr -set keep 1 t:*_ASAP7_75t_*
select -assert-count 8 t:fpc_tile

# Keep every register, so that equal ones in different units (the row
# reset registers, for one) are not merged into one
yosys proc
setattr -set keep 1 {t:$*dff*}

# Map to generic gates
synth -top fpc_top -noabc

# Name flops after their registers, so that placement finds each unit by
# its instance path
yosys rename -wire
opt -purge

# Map flops and logic to the kit and write the netlist
source flow/synth_map.tcl
