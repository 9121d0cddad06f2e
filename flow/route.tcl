source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5

# global route
# A flat 0.3 on M2 to M6 left 44 tracks over, 29 of them on M6, whose supply straps already take a
# share of its tracks and which was only 40% used. M6 keeps less in hand for that reason.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M5 0.3
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_report_file $::env(OUT)_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# repair on global-route wires
# Hold at the fast corner reads about 10 ps worse here than on placement wires.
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
# Fillers and decaps go in ahead of detailed routing, so that the router sees their shapes and leaves
# them clean. Each threshold voltage has its own implant, so every row piece takes fillers of its
# neighbours' kind.
set fillers {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
filler_placement $fillers
global_connect
check_placement

# detailed route
# The iteration limit ends a route that does not converge, and leaves its markers in the report.
set route_options [list -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -droute_end_iter 40 -verbose 1]
detailed_route {*}$route_options

# hold on extracted wires
# Hold on the west inputs reads up to 12 ps worse on extracted wires than on the global route, which no
# margin there foresees. The last misses are mended on the routed design, and only the new and moved
# cells are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
read_sdc $::env(SDC)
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

# antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $::env(OUT)_antennas.rpt

save_stage
write_verilog $::env(OUT).v
