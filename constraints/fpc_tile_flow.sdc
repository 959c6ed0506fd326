# Tile timing for the flow

# Core clock, with scan_en left free so that shift paths get hold repair too
set tile_clock clk_core
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

source constraints/fpc_tile_ports.sdc

# Shift enable from the test clock controller
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The shift enable never changes at core speed. It switches only between capture windows, where it
# has a 5 ns scan_clk cycle, so give its setup four core cycles and keep its hold on the launch edge.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
