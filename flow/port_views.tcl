set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

set_thread_count 4

# one corner a session: with two loaded, the fast view takes the slow clock-to-output
read_db $::env(IN_DB)
# The kit ships two FF releases of the SIMPLE cells, so each corner's files are named from the slow ones,
# as the flow's corners are, rather than found by pattern.
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*.lib*]] {
    read_liberty [string map [list _SS_ _${corner}_] $file]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# constraints without the outside driver
# A driving cell on the clock port would be counted into every arc of the view, so the views are written
# from copies of the mode's constraints that leave set_driving_cell out.
set constraint_dir $::env(OUT)_constraints
file mkdir $constraint_dir
foreach file [glob [file dirname $::env(SDC)]/bwr_port.*.sdc] {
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

write_timing_model -library_name bwr_port_[string tolower $corner] $::env(OUT).lib
if {$corner eq "SS"} {
  source [file join [file dirname [info script]] .. tools abstract.tcl]
  write_block_abstract $::env(OUT).abstract.lef

  # band-facing pins joined with the partition's metal on their tracks, and the partition's V4 and V5
  # cuts beside them drawn, so that the top keeps its own cuts at spacing from them
  exec python3 [file join [file dirname [info script]] .. scripts abstract_pins.py] \
    --input $::env(OUT).abstract.lef --output $::env(OUT).lef --layer M5 \
    --def [file rootname $::env(IN_DB)].def --tech-lef $platform/lef/asap7_tech_1x_201209.lef \
    --cut-layer V4 --cut-layer V5 >@ stdout
}
