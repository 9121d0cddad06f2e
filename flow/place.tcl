source [file join [file dirname [info script]] setup.tcl]
load_design

# Timing-driven placement at a target density a little over the cells' share of the free rows, so
# the channels and the middle band keep room for the clock tree and repair.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_design_area
report_worst_slack -max

save_stage
