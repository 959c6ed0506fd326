# Tile timing, scan capture

# Capture clock
set tile_clock scan_clk
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

source constraints/fpc_tile_ports.sdc

# Shift enable from the test clock controller
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
