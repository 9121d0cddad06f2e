source [file join [file dirname [info script]] setup.tcl]
load_design

estimate_parasitics -placement

# a buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

# slew, capacitance and fanout first (scan_en gets its buffer tree here), then setup at the slow corner
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage
write_verilog $::env(OUT).v
