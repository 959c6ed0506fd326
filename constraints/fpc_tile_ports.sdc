# Tile ports

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port delays from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $tile_clock]

# Records and reset from the row spine register
set record_inputs [get_ports {rec_valid rec_cfg rec_data[*] rst_n}]
set_input_delay {*}$outside -max 400 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs

# Results and queue status to the row spine register
set result_outputs [get_ports {rec_hold res_valid res_data[*]}]
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 400 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

# Expected-data bus from and to the neighbour tiles
set_input_delay {*}$outside -max 600 [get_ports {xbus_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {xbus_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {xbus_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xbus_out[*]}]

# Scan chain ends
set_input_delay {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
