# Top timing, functional mode

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# The board holds test_mode low outside test, so the root mux passes clk_core
set_case_analysis 0 [get_ports test_mode]
# The board holds scan_en low outside test
set_case_analysis 0 [get_ports scan_en]

# The test clock controller keeps every inverse tap gate shut while test_mode is low, through flops
# that the timer cannot see through. Hold their outputs low, or every register is timed against
# the falling edge of clk_core.
set_case_analysis 0 [get_pins {u_tap_top.u_gate_inverse/GCLK u_tap_row0.u_gate_inverse/GCLK u_tap_row1.u_gate_inverse/GCLK u_tap_row2.u_gate_inverse/GCLK u_tap_row3.u_gate_inverse/GCLK}]

# The test clock controller is held in reset while test_mode is low, so its shift enable stays
# low, as the clock-structure test asserts in every functional window. The register has only an
# inverted output, which is high in reset. Holding it there keeps every scan mux and clock gate on
# its functional input, and leaves no endpoint behind an exception.
set_case_analysis 1 [get_pins {u_test_clock_ctrl.shift_enable*/QN}]

source constraints/fpc_top_common.sdc
set outside [budget_reference clk_core]

# Fail stream
set stream_inputs [get_ports {s_fail_tdata[*] s_fail_tuser[*] s_fail_tvalid}]
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 500 [get_ports s_fail_tready]
set_output_delay {*}$outside -min 0 [get_ports s_fail_tready]

# Results
set result_outputs [get_ports {m_result_tdata[*] m_result_tvalid}]
set_output_delay {*}$outside -max 445 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 445 [get_ports m_result_tready]
set_input_delay {*}$outside -min 0 [get_ports m_result_tready]

# Expected-data buses
set bus_inputs [get_ports {xbus_w_in[*] xbus_e_in[*]}]
set bus_outputs [get_ports {xbus_w_out[*] xbus_e_out[*]}]
set_input_delay {*}$outside -max 555 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 555 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# rst_n is asynchronous and enters a two-flop synchronizer. Bound the wire to its first stage,
# and leave hold unchecked because the arrival has no relation to clk_core.
set_input_delay 0 -clock clk_core [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Hold the test clock low. It runs only in test, and the root mux blocks it in any case.
set_case_analysis 0 [get_ports scan_clk]

# Chain ends carry no data in this mode. They get the core budget so that every endpoint stays
# constrained, and their real timing is set against the phases in shift.
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*] scan_slot}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*] scan_slot}]
