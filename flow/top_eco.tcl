source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_clocks.tcl]

set block [ord::get_db_block]

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)_before.spef
read_spef $::env(OUT)_before.spef
read_sdc $::env(SDC)

# worst slack at a partition's pins that meet top ports: hold at FF and setup at SS into its inputs,
# and hold at FF at the ports that its outputs drive
proc partition_margins {name} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $name} {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
        } else {
          lappend outputs [get_ports [$bterm getName]]
        }
      }
    }
  }
  set margins {}
  foreach {delay scene pins} [list min fast $inputs max slow $inputs min fast $outputs] {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $pins] 0]
    lappend margins [get_property $path slack]
  }
  return $margins
}

# clock stage in front of a partition
# The tree is built on placement estimates, and routing moves each partition's clock pin against the
# band's registers by up to 12 ps, which is about one stage of delay. The partitions' own input paths
# leave a window of about 45 ps at FF between hold at their inputs and hold at the ports that they
# drive, so a partition whose routed margins sit lopsided in that window takes one BUFx8 stage in front
# of its clock pin. A stage adds about 13 ps at FF and 21 ps at SS, and is taken only where it raises
# the least of the three margins.
set stage_fast 13.0
set stage_slow 21.0
set staged {}
foreach name [partitions] {
  lassign [partition_margins $name] input_hold input_setup output_hold
  set now [tcl::mathfunc::min $input_hold $input_setup $output_hold]
  set after [tcl::mathfunc::min [expr {$input_hold - $stage_fast}] [expr {$input_setup + $stage_slow}] \
    [expr {$output_hold + $stage_fast}]]
  puts [format "%s: input hold %.1f, input setup %.1f, output hold %.1f ps; least %.1f, %.1f with a stage" \
    $name $input_hold $input_setup $output_hold $now $after]
  if {$after > $now + 2.0} {
    lappend staged $name
  }
}
puts "clock stages added in front of: [expr {[llength $staged] ? $staged : {none}}]"

set fillers {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
if {![llength $staged]} {
  # the routing stage's markers stand
  file copy -force [file rootname $::env(IN_DB)]_drc.rpt $::env(OUT)_drc.rpt
} else {
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach name $staged {
    set pin [[$block findInst $name] findITerm clk]
    set feed [$pin getNet]
    set buffer [new_clock_buffer eco_clk_$name BUFx8_ASAP7_75t_L [list $pin]]
    [$buffer findITerm A] connect $feed
    lappend touched $feed [$pin getNet]
  }
  detailed_placement
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fillers
  global_connect
  check_placement
  detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 40 -verbose 1
  set_dont_touch [get_cells eco_clk_*]

  # the margins again on the wires as routed now
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT).spef
  read_spef $::env(OUT).spef
  read_sdc $::env(SDC)
  foreach name [partitions] {
    lassign [partition_margins $name] input_hold input_setup output_hold
    puts [format "%s after the stage: input hold %.1f, input setup %.1f, output hold %.1f ps" \
      $name $input_hold $input_setup $output_hold]
  }
}

save_stage
write_verilog $::env(OUT).v
