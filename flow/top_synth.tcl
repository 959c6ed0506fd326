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

# Map the flops to the LVT sequential library
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

# Map the logic for the clock at the slow corner
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD)"
close $constr
set libs {}
foreach lib $::env(LIB_SS) {
  lappend libs -liberty $lib
}
abc -D $::env(CLOCK_PS) {*}$libs {*}$dont_use -constr $out_dir/abc.constr
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

# Report and write the netlist
tee -o $out_dir/1_synth_check.txt check -assert -mapped
tee -o $out_dir/1_synth_stat.txt stat {*}$libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
