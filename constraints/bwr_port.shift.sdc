# clocks
set core_period 10000
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# shift mode holds the scan enable, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bwr_port.common.sdc]

# every port against the clock of its registers
set core_inputs [get_ports {west_valid* west_header* west_sideband* east_ready grant_valid grant_queue* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {west_ready* west_nonposted_ready east_valid* east_header* east_sideband* east_release_* status_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs [get_ports {ring_in_* node_id* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
