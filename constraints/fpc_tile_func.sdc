# Tile timing, functional mode

# Core clock
set tile_clock clk_core
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# The test clock controller is in reset while test_mode is low, so the shift enable stays low
set_case_analysis 0 [get_ports scan_en]

source constraints/fpc_tile_ports.sdc
