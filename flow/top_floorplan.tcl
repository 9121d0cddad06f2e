source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partition [$db findMaster bwr_port]
set port_width [expr {[$partition getWidth] / double($dbu)}]
set port_height [expr {[$partition getHeight] / double($dbu)}]

# band area: the top's own cells as scan flops, and its two SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "bwr_port"} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# column of five rows: u_port0, u_port1, band, u_port2, u_port3, with the southern pair mirrored
# so that every band-facing edge faces the band
set channel 10.8
set band_utilization 0.5
set band_height [expr {ceil(($cell_area / $band_utilization + $macro_area) / $port_width / 0.54) * 0.54}]
set sram_height 33.6
set halo 1.08
set band_height [expr {max($band_height, ceil(($sram_height + 2 * $halo + 2 * $channel) / 0.54) * 0.54)}]
set die_width $port_width
set die_height [expr {4 * $port_height + 2 * $channel + $band_height}]
puts [format "band: cells %.1f um2 as scan flops, SRAMs %.1f um2, %.2f um tall; die %.3f x %.3f um" \
  $cell_area $macro_area $band_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M7

set band_low [expr {2 * $port_height + $channel}]
set band_high [expr {$band_low + $band_height}]
set stack [list \
  u_port0 [expr {$die_height - $port_height}] R0 \
  u_port1 [expr {$band_high}] R0 \
  u_port2 [expr {$port_height + $channel}] MX \
  u_port3 0 MX]
foreach {name y orientation} $stack {
  place_macro -macro_name $name -location [list 0 $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# the band's SRAMs face each other across one channel, in the middle of the band
set sram_width 8.36
set sram_channel [expr {14.0 + 2 * 0.054 + 2 * $halo}]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
set x [expr {round(($die_width - 2 * $sram_width - $sram_channel) / 2 / 0.054) * 0.054}]
set y [expr {round(($band_low + ($band_height - $sram_height) / 2) / 0.048) * 0.048}]
place_macro -macro_name [lindex $srams 0] -location [list $x $y] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list [expr {$x + $sram_width + $sram_channel}] $y] \
  -orientation R0 -exact
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# West and east pins take the shape of the partition pin that they drive or read, so the two
# overlap on the block's edge; the pin placer would move them off the blocked edge.
set pin_layer [[$db getTech] findLayer M4]
set lined_up 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^(west|east)_} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "bwr_port"} {
      continue
    }
    set box [$iterm getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr lined_up
    break
  }
}
puts "pins lined up with the partitions: $lined_up"

# egress credits on the band's east side, ring, scan, resets and clocks on its west side
set credit_ports [lmap port [get_ports credit_*] {get_name $port}]
set_io_pin_constraint -pin_names $credit_ports \
  -region [format "right:%d-%d" [expr {int(ceil($band_low + 1))}] [expr {int(floor($band_high - 1))}]]
set band_ports {}
foreach port [lmap port [concat [all_inputs] [all_outputs]] {get_name $port}] {
  if {![regexp {^(west|east|credit)_} $port]} {
    lappend band_ports $port
  }
}
set_io_pin_constraint -pin_names $band_ports \
  -region [format "left:%d-%d" [expr {int(ceil($band_low + 1))}] [expr {int(floor($band_high - 1))}]]
place_pins -hor_layers M4 -ver_layers M5

save_stage
