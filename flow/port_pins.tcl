source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo 1.08

# free stretches of the edges, from the placed macros; regions take whole microns
set west_low [expr {[$core yMin] / double($dbu)}]
set west_high [expr {[$core yMax] / double($dbu)}]
set bucket_east 0
set hold_west [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] == [$core xMin]} {
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      set west_low [expr {max($west_low, [$box yMax] / double($dbu))}]
    } else {
      set west_high [expr {min($west_high, [$box yMin] / double($dbu))}]
    }
  }
  if {[string match *u_meter*bank* $name]} {
    set bucket_east [expr {max($bucket_east, [$box xMax] / double($dbu))}]
  } elseif {[string match *u_hold_buffer* $name]} {
    set hold_west [expr {min($hold_west, [$box xMin] / double($dbu))}]
  }
}
set die_height [expr {[$die yMax] / double($dbu)}]

# ingress on the west edge, between the macro rows
set west_ports [lmap port [get_ports west_*] {get_name $port}]
set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%d-%d" [expr {int(ceil($west_low + $halo))}] [expr {int(floor($west_high - $halo))}]]

# pass and release lanes on the east edge
set east_ports [lmap port [get_ports east_*] {get_name $port}]
set_io_pin_constraint -pin_names $east_ports -region [format "right:2-%d" [expr {int(floor($die_height - 2.0))}]]

# grant, status, ring, scan, resets, clocks and node number face the band
set band_ports {}
foreach port [lmap port [all_inputs] {get_name $port}] {
  if {![string match west_* $port] && ![string match east_* $port]} {
    lappend band_ports $port
  }
}
foreach port [lmap port [all_outputs] {get_name $port}] {
  if {![string match west_* $port] && ![string match east_* $port]} {
    lappend band_ports $port
  }
}
set_io_pin_constraint -pin_names $band_ports \
  -region [format "bottom:%d-%d" [expr {int(ceil($bucket_east + $halo))}] [expr {int(floor($hold_west - $halo))}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

save_stage
