source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]

estimate_parasitics -placement

# port buffers
# A west or east port lies on the pin of the partition that it meets, and the partition buffers that
# pin right behind it. A buffer of the top's own would have to stand in a channel, up to 60 um away, on a
# wire that leaves the pin through the partition's edge, so these nets are kept as they are, in
# later stages too. Every other port gets a buffer.
set on_partition_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [[[[lindex $iterms 0] getInst] getMaster] getName] ne "bwr_port"} {
    continue
  }
  set pin_box [[lindex $iterms 0] getBBox]
  set port_box [$bterm getBBox]
  if {[$port_box xMin] <= [$pin_box xMax] && [$pin_box xMin] <= [$port_box xMax] &&
      [$port_box yMin] <= [$pin_box yMax] && [$pin_box yMin] <= [$port_box yMax]} {
    lappend on_partition_pins $net
  }
}
puts "ports on partition pins: [llength $on_partition_pins] of [llength [$block getBTerms]]"
foreach net $on_partition_pins {
  $net setDoNotTouch 1
}
buffer_ports -inputs -outputs

# scan enable branches
# The band's 3,120 scan flops and the four partitions share scan_en. Built as one tree, it reached a
# partition's pin through a chain of nine rebuffers, about 190 ps, and failed setup into the partition at
# SS after routing, so each partition's pin takes a buffer of its own on the port's net, placed beside the
# pin in the channel, ahead of the band's tree.
set scan_enable [[$block findBTerm scan_en] getNet]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bwr_port"} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm scan_en]
  set pin_box [$pin getBBox]
  set outline [$inst getBBox]
  set x [$pin_box xMin]
  if {[$pin_box yMin] - [$outline yMin] < [$outline yMax] - [$pin_box yMax]} {
    set y [expr {[$outline yMin] - 2 * $micron}]
  } else {
    set y [expr {[$outline yMax] + $micron}]
  }
  set buffer [odb::dbInst_create $block $branch_master scan_en_buffer_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block scan_en_branch_$name]
  $pin disconnect
  $pin connect $branch
  [$buffer findITerm Y] connect $branch
  [$buffer findITerm A] connect $scan_enable
}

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
