set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set design $::env(DESIGN)

read_db $::env(IN_DB)

# one corner a session, with the partition's view of the same corner
# The kit's FF corner also has a later SIMPLE RVT library, whose delays would replace those of the one
# that the flow times with, so each library is named by the date that the flow reads.
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach file $::env(BLOCK_LIBERTY) {
  read_liberty $file
}

# constraints without the outside driver
# The driving cell on the clock ports would be counted into every arc of the model, so the model is
# written from copies of the mode's constraints that leave set_driving_cell out.
set constraint_dir $::env(OUT)_constraints
file mkdir $constraint_dir
foreach file [glob [file dirname $::env(SDC)]/$design.*.sdc] {
  set input [open $file]
  set output [open $constraint_dir/[file tail $file] w]
  while {[gets $input line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::clock_tree_built 1
read_sdc $constraint_dir/[file tail $::env(SDC)]
read_spef $::env(SPEF)
report_parasitic_annotation

write_timing_model -library_name ${design}_[string tolower $corner] $::env(OUT).lib

if {[info exists ::env(LEF)]} {
  source [file join [file dirname [info script]] .. tools abstract.tcl]
  write_block_abstract $::env(LEF)
}
