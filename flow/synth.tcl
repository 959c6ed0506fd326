# Synthesis
yosys -import

set top $::env(DESIGN)
set out_dir $::env(STAGE_DIR)

# Read the cell libraries as black boxes
foreach lib $::env(LIB_SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Map to generic gates, flat
synth -top $top -flatten -noabc
opt -purge

# Name the flops after their registers
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops and logic to the kit and write the netlist
source flow/synth_map.tcl
