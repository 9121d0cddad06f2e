source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5

# global route
# Signals take M2 to M7. The partitions leave only M7 free above them, so the nets of u_port0 and
# u_port3 cross the neighbouring partition on M7 to reach the band.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M5 0.3
set_global_routing_layer_adjustment M6-M7 0.15
global_route -congestion_report_file $::env(OUT)_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# repair on global-route wires
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# fill
# Each threshold voltage has its own implant, so every row piece takes fillers of its neighbours' kind.
set fillers {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
filler_placement $fillers
global_connect
check_placement

# detailed route
set route_options [list -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 40 -verbose 1]
detailed_route {*}$route_options

# hold on extracted wires, then the new and moved cells are routed again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
filler_placement $fillers
global_connect
check_placement
detailed_route {*}$route_options

# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $::env(OUT)_antennas.rpt

save_stage
write_verilog $::env(OUT).v
