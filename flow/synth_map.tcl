# Technology mapping shared by the tile's and the top's synthesis
# The caller sets out_dir and has elaborated and mapped its design to generic gates.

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
