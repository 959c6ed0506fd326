# Top timing, scan shift

# Test clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Shift phases at the tap outputs, each a 2.5 ns pulse every 10 ns, 2.5 ns apart. The top's own
# registers shift in slot 0 with row 0.
create_generated_clock -name shift_ph0 -source [get_ports scan_clk] -edges {1 2 5} [get_pins {u_tap_top.u_combine/Y u_tap_row0.u_combine/Y}]
create_generated_clock -name shift_ph1 -source [get_ports scan_clk] -edges {2 3 6} [get_pins u_tap_row1.u_combine/Y]
create_generated_clock -name shift_ph2 -source [get_ports scan_clk] -edges {3 4 7} [get_pins u_tap_row2.u_combine/Y]
create_generated_clock -name shift_ph3 -source [get_ports scan_clk] -edges {4 5 8} [get_pins u_tap_row3.u_combine/Y]
set test_clocks [get_clocks {scan_clk shift_ph0 shift_ph1 shift_ph2 shift_ph3}]
set_clock_uncertainty -setup 150 $test_clocks
set_clock_uncertainty -hold 10 $test_clocks

# The tester holds test_mode high for the whole test, so the root mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]

# In shift the test clock controller opens the plain gates of the top and rows 0 and 2 and the
# inverse gates of rows 1 and 3, through flops that the timer cannot see through. Hold the other
# gate of each tap low, or each row is timed against both edges of scan_clk.
set_case_analysis 0 [get_pins {u_tap_top.u_gate_inverse/GCLK u_tap_row0.u_gate_inverse/GCLK u_tap_row2.u_gate_inverse/GCLK u_tap_row1.u_gate_plain/GCLK u_tap_row3.u_gate_plain/GCLK}]

# The shift enable rises at a slot 1 edge of a cycle without pulses and falls at the start of the
# drain cycle, so no tap pulses at an edge that changes it, as the clock-structure test asserts.
# Check its hold against the phase edge before, so that the timer does not take the edge that
# changes it for one that pulses.
set_multicycle_path 1 -hold -from [get_cells {u_test_clock_ctrl.shift_enable*}]

source constraints/fpc_top_common.sdc
set slot [budget_reference scan_clk]
set row0 [budget_reference shift_ph0]
set row3 [budget_reference shift_ph3]

# Fail stream, on the top's registers
set stream_inputs [get_ports {s_fail_tdata[*] s_fail_tuser[*] s_fail_tvalid}]
set_input_delay {*}$row0 -max 500 $stream_inputs
set_input_delay {*}$row0 -min 0 $stream_inputs
set_output_delay {*}$row0 -max 500 [get_ports s_fail_tready]
set_output_delay {*}$row0 -min 0 [get_ports s_fail_tready]

# Results, on the top's registers
set result_outputs [get_ports {m_result_tdata[*] m_result_tvalid}]
set_output_delay {*}$row0 -max 445 $result_outputs
set_output_delay {*}$row0 -min 0 $result_outputs
set_input_delay {*}$row0 -max 445 [get_ports m_result_tready]
set_input_delay {*}$row0 -min 0 [get_ports m_result_tready]

# Expected-data buses, into row 0 and out of row 3
set bus_inputs [get_ports {xbus_w_in[*] xbus_e_in[*]}]
set bus_outputs [get_ports {xbus_w_out[*] xbus_e_out[*]}]
set_input_delay {*}$row0 -max 555 $bus_inputs
set_input_delay {*}$row0 -min 0 $bus_inputs
set_output_delay {*}$row3 -max 555 $bus_outputs
set_output_delay {*}$row3 -min 0 $bus_outputs

# Test controls on the controller's scan_clk registers
set_input_delay {*}$slot -max 1250 [get_ports scan_en]
set_input_delay {*}$slot -min 0 [get_ports scan_en]
set_output_delay {*}$slot -max 1000 [get_ports scan_slot]
set_output_delay {*}$slot -min 0 [get_ports scan_slot]

# Chain ends on the phase of their row. Chain 8t+c belongs to tile t in row t mod 4, and chains
# 64 to 69 to the top in slot 0. The tester drives scan_in 5 ns after its row's edge, within
# 0.5 ns, and strobes scan_out 1 ns before the next one.
for {set row 0} {$row < 4} {incr row} {
  set chain_inputs {}
  set chain_outputs {}
  foreach tile [list $row [expr {$row + 4}]] {
    for {set chain 0} {$chain < 8} {incr chain} {
      lappend chain_inputs "scan_in\[[expr {8 * $tile + $chain}]\]"
      lappend chain_outputs "scan_out\[[expr {8 * $tile + $chain}]\]"
    }
  }
  if {$row == 0} {
    for {set chain 64} {$chain < 70} {incr chain} {
      lappend chain_inputs "scan_in\[$chain\]"
      lappend chain_outputs "scan_out\[$chain\]"
    }
  }
  set phase [budget_reference shift_ph$row]
  set_input_delay {*}$phase -max 5500 [get_ports $chain_inputs]
  set_input_delay {*}$phase -min 4500 [get_ports $chain_inputs]
  set_output_delay {*}$phase -max 1000 [get_ports $chain_outputs]
  set_output_delay {*}$phase -min 0 [get_ports $chain_outputs]
}

# rst_n is asynchronous and enters a two-flop synchronizer. Bound the wire to its first stage,
# and leave hold unchecked because the arrival has no relation to scan_clk.
set_input_delay 0 -clock scan_clk [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Hold the idle functional clock low. The tester stops clk_core in test, and the root mux
# blocks it in any case, so nothing it reaches is timed in this mode.
set_case_analysis 0 [get_ports clk_core]
