# Top timing, scan capture

# Test clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The tester holds test_mode high for the whole test, so the root mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]

# In capture the test clock controller opens only the plain tap gates, through flops that the timer
# cannot see through. Hold the inverse gate outputs low, or every register is timed against the
# falling edge of scan_clk.
set_case_analysis 0 [get_pins {u_tap_top.u_gate_inverse/GCLK u_tap_row0.u_gate_inverse/GCLK u_tap_row1.u_gate_inverse/GCLK u_tap_row2.u_gate_inverse/GCLK u_tap_row3.u_gate_inverse/GCLK}]

# The shift enable falls at the start of a drain cycle, 10 ns before the capture pulse, and rises
# at a slot 1 edge, and no tap pulses at either edge, as the clock-structure test asserts. Check
# its hold against the capture edge before, so that the timer does not take the edge that
# changes it for one that pulses.
set_multicycle_path 1 -hold -from [get_cells {u_test_clock_ctrl.shift_enable*}]

source constraints/fpc_top_common.sdc
set outside [budget_reference scan_clk]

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

# Test controls and chain ends, launched and strobed by the tester on scan_clk
set_input_delay {*}$outside -max 1250 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*] scan_slot}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*] scan_slot}]

# rst_n is asynchronous and enters a two-flop synchronizer. Bound the wire to its first stage,
# and leave hold unchecked because the arrival has no relation to scan_clk.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Hold the idle functional clock low. The tester stops clk_core in test, and the root mux
# blocks it in any case, so nothing it reaches is timed in this mode.
set_case_analysis 0 [get_ports clk_core]
