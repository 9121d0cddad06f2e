source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# scan-mapped area: every flop is counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline, 1.6:1, sized for the target utilization with taps counted
set utilization 0.52
set aspect 1.6
set row_height 0.27
set site_width 0.054
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_R]]
set tap_distance 25.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set i 0} {$i < 4} {incr i} {
  set height [expr {sqrt($core_area / $aspect)}]
  set width [expr {$height * $aspect}]
  set rows [expr {$height / $row_height}]
  # two end caps per row piece, and each macro cuts the rows beside it
  set taps [expr {$rows * ($width / $tap_distance + 2) + 14 * 28.0 / $row_height * 2}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set sized_height [expr {ceil($height / 0.54) * 0.54}]
set sized_width [expr {ceil($width / 0.432) * 0.432}]

set core_width $sized_width
set core_height $sized_height
set margin 0.54
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "scan-mapped area: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, taps about %.1f um2" \
  $cell_area $flop_count $macro_area [expr {$taps * $tap_area}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M6

# macro rows
# Bucket banks fill the west half along the north and south edges as facing pairs (MY then R0), whose
# pin edges share one channel. The hold-buffer rows sit in the east half, and the third macro of each
# row faces the east strip. The band between the rows carries the header pipeline.
set macro_width 8.36
set macro_height 28.0
set halo 1.08
# a row piece beside a macro needs 14 um to get a tap, after the halo and the snap to sites
set row_piece [expr {14.0 + 2 * $site_width}]
set channel [expr {$row_piece + 2 * $halo}]
set edge_strip [expr {$row_piece + $halo}]
set pair_width [expr {2 * $macro_width + $channel}]

set bucket_pattern *u_meter*bank*
set hold_pattern *u_hold_buffer*
set bucket_banks {}
set hold_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {[string match $bucket_pattern $name]} {
    lappend bucket_banks $name
  } elseif {[string match $hold_pattern $name]} {
    lappend hold_macros $name
  }
}
set bucket_banks [lsort -dictionary $bucket_banks]
set hold_macros [lsort -dictionary $hold_macros]
if {[llength $bucket_banks] != 8 || [llength $hold_macros] != 6} {
  error "expected 8 bucket banks and 6 hold-buffer macros, found [llength $bucket_banks] and [llength $hold_macros]"
}

# macro pins sit on M4 tracks when the macro origin is on the 48 nm grid
set south [expr {ceil($margin / 0.048) * 0.048}]
set north [expr {floor(($margin + $core_height - $macro_height) / 0.048) * 0.048}]
set hold_width [expr {3 * $macro_width + $channel}]
set bucket_end [expr {$margin + 2 * $pair_width}]
set hold_start [expr {$margin + $core_width - $edge_strip - $hold_width}]
if {$hold_start - $bucket_end < $channel} {
  set hold_start $bucket_end
}

set placements {}
foreach {y names} [list $south [lrange $bucket_banks 0 3] $north [lrange $bucket_banks 4 7]] {
  foreach {west east} $names pair {0 1} {
    set x [expr {$margin + $pair * $pair_width}]
    lappend placements $west $x $y MY
    lappend placements $east [expr {$x + $macro_width + $channel}] $y R0
  }
}
foreach {y names} [list $south [lrange $hold_macros 0 2] $north [lrange $hold_macros 3 5]] {
  lassign $names first second third
  lappend placements $first $hold_start $y MY
  lappend placements $second [expr {$hold_start + $macro_width + $channel}] $y R0
  lappend placements $third [expr {$hold_start + 2 * $macro_width + $channel}] $y MY
}
foreach {name x y orientation} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

save_stage
