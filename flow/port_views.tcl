source [file join [file dirname [info script]] setup.tcl]
load_design

# abstract and slow-corner timing view of the placed partition, for the top
estimate_parasitics -placement
write_abstract_lef $::env(OUT).lef
write_timing_model -library_name bwr_port $::env(OUT).lib
