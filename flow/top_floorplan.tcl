source [file join [file dirname [info script]] setup.tcl]

# The supply bars of fakeregfile_128x64 start 24 nm from its M4 pins, and a third of the pins lie in line
# with a bar, so that no wire can end on them within the spacing rules. The band reads a copy of the
# macro's LEF, written beside this stage's output, whose bars keep 72 nm from the pins as those of
# fakeregfile_64x64 do. The macro has no drawn layout, so only its abstract changes.
set sram_lef [file join [file dirname $::env(OUT)] fakeregfile_128x64.lef]
set input [open $platform/lef/fakeregfile_128x64.lef]
set text [read $input]
close $input
set supply_bars 0
foreach net {VDD VSS} {
  set start [string first "  PIN $net\n" $text]
  set end [string first "  END $net\n" $text $start]
  set pin [string range $text $start $end]
  set supply_bars [expr {$supply_bars + [regsub -all {RECT 0\.048 (\S+) 8\.312 } $pin {RECT 0.096 \1 8.264 } pin]}]
  set text [string replace $text $start $end $pin]
}
if {$supply_bars == 0} {
  error "no supply bars of fakeregfile_128x64 to trim"
}
set output [open $sram_lef w]
puts -nonewline $output $text
close $output
puts "fakeregfile_128x64: $supply_bars supply bars trimmed in $sram_lef"
set lef_files [lmap file $lef_files {expr {[file tail $file] eq "fakeregfile_128x64.lef" ? $sram_lef : $file}}]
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

# The west and east pins of a partition lie on its own M4 tracks, and the router reaches them only on
# the top's tracks. Each partition is therefore placed where its pins fall on the top's M4 tracks too:
# upright where its origin keeps the pin's offset from the track origin, mirrored where its height
# brings the pin back onto it. The tracks start from the die's origin, so a first floorplan gives them.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width [expr {5 * $port_height}]] \
  -core_area [list 0 0 $die_width [expr {5 * $port_height}]]
source $platform/openRoad/make_tracks.tcl
lassign [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridPatternY 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[$partition findMTerm "west_header\[0\]"] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set height_dbu [$partition getHeight]
proc on_tracks {y orientation} {
  global track_origin track_step pin_center height_dbu dbu
  set y [expr {round($y * $dbu)}]
  set pin [expr {$orientation eq "MX" ? $y + $height_dbu - $pin_center : $y + $pin_center}]
  set shift [expr {($track_origin - $pin) % $track_step}]
  return [expr {($y + $shift) / double($dbu)}]
}

set u_port3_y [on_tracks 0 MX]
set u_port2_y [on_tracks [expr {$u_port3_y + $port_height + $channel}] MX]
set band_low [expr {$u_port2_y + $port_height}]
set band_high [expr {$band_low + $band_height}]
set u_port1_y [on_tracks $band_high R0]
set u_port0_y [on_tracks [expr {$u_port1_y + $port_height + $channel}] R0]
# the core holds whole rows, and u_port0 must lie inside it
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set die_height [expr {ceil(($u_port0_y + $port_height) / $row_height - 1e-9) * $row_height}]
puts [format "band: cells %.1f um2 as scan flops, SRAMs %.1f um2, %.2f um tall; die %.3f x %.3f um" \
  $cell_area $macro_area $band_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M7

set stack [list u_port0 $u_port0_y R0 u_port1 $u_port1_y R0 u_port2 $u_port2_y MX u_port3 $u_port3_y MX]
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
