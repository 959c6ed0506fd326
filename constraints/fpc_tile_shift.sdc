# Tile timing, scan shift

# Shift phase, a 2.5 ns pulse every 10 ns
set tile_clock shift_ph
create_clock -name shift_ph -period 10000 -waveform {0 2500} [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks shift_ph]
set_clock_uncertainty -hold 10 [get_clocks shift_ph]

# The test clock controller holds the shift enable high from before the first shift pulse to after the last
set_case_analysis 1 [get_ports scan_en]

source constraints/fpc_tile_ports.sdc
