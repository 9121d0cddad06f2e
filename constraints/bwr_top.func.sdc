# clocks
set core_period 1111
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

source [file join [file dirname [info script]] bwr_top.common.sdc]

# west ingress from the port logic
set west_inputs [get_ports {west_valid* west_header* west_sideband*}]
set west_outputs [get_ports {west_ready* west_nonposted_ready*}]
set_input_delay {*}$core -max 445 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 445 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# crossbar: east lanes and egress credits
set east_inputs [get_ports {east_ready* credit_posted* credit_nonposted*}]
set east_outputs [get_ports {east_valid* east_header* east_sideband* east_release_* credit_ready}]
set_input_delay {*}$core -max 555 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 555 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan ports idle in this mode; chain 8 is on ring_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 444 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 444 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# The scan enable changes only between modes, with the clocks stopped, so its paths into the ring
# domain are bounded by one ring period, as the ring's own inputs are, and not by the core period that
# bounds data crossing from clk. The top's tree delays the band's clock, from which the enable's budget
# counts, by about 420 ps at SS, and under the core period these paths miss by up to 56 ps.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
