# clocks
set core_period 1111
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source [file join [file dirname [info script]] bwr_port.common.sdc]

# west ingress, with the top's budget at the partition's own pins
set west_inputs [get_ports {west_valid* west_header* west_sideband*}]
set west_outputs [get_ports {west_ready* west_nonposted_ready}]
set_input_delay {*}$core -max 445 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 445 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# east pass and release lanes
set east_inputs [get_ports east_ready]
set east_outputs [get_ports {east_valid* east_header* east_sideband* east_release_*}]
set_input_delay {*}$core -max 555 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 555 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# scheduler band, whose register and channel wire take 0.6 of the period
set band_inputs [get_ports {grant_valid grant_queue*}]
set band_outputs [get_ports status_*]
set_input_delay {*}$core -max 666 $band_inputs
set_input_delay {*}$core -min 0 $band_inputs
set_output_delay {*}$core -max 666 $band_outputs
set_output_delay {*}$core -min 0 $band_outputs

# register ring and node number, split as for the band
set ring_inputs [get_ports {ring_in_* node_id*}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan enable, shared by the four partitions: the top's budget of 444 ps plus about 167 ps of the top's own
# buffer tree to each partition's pin, which leaves the partition 467 ps for its tree to every scan flop
set_input_delay {*}$core -max 611 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan ports idle in this mode; chain 8 is on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 444 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
