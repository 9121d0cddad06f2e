set started [clock milliseconds]
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set report [open $out/report.txt w]
set estimated [info exists ::env(FLAT_TOP_ESTIMATE_DB)]

# each verdict leaves one summary line, with the reason for a failure
proc finish {verdict {reason ""}} {
  global out mode corner started report summary estimated
  set peak_mb unknown
  if {![catch {open /proc/self/status} status]} {
    regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak_kb
    close $status
    set peak_mb [expr {$peak_kb / 1024}]
  }
  set line [list $mode $corner {*}$summary runtime_s [expr {([clock milliseconds] - $started) / 1000}] \
    peak_mb $peak_mb]
  if {$estimated} {
    lappend line top_parasitics estimated
  }
  lappend line $verdict {*}$reason
  set file [open $out/summary.txt w]
  puts $file [join $line]
  close $file
  puts $report [join $line]
  close $report
  puts [join $line]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
set summary {}

# session and inputs
if {$mode ni {func shift} || $corner ni {slow fast}} {
  finish FAIL "unknown session: MODE must be func or shift, CORNER slow or fast"
}
set sdc_file $project/constraints/bwr_top.$mode.sdc
set inputs [list TOP_ROUTED_NETLIST PORT_ROUTED_NETLIST PORT_SPEF]
if {$estimated} {
  lappend inputs FLAT_TOP_ESTIMATE_DB
} else {
  lappend inputs TOP_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish FAIL "missing input $name: not set"
  }
  if {![file isfile $::env($name)] || ![file readable $::env($name)]} {
    finish FAIL "missing input $name: $::env($name)"
  }
}
if {![file isfile $sdc_file]} {
  finish FAIL "missing input SDC: $sdc_file"
}

# libraries of this corner alone
# The register files have a typical view only, which serves both corners.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# development only: the top's own nets estimated from its placed database
# The database brings the kit's LEF with it, so the LEF files are read only on the normal path.
if {$estimated} {
  read_db $::env(FLAT_TOP_ESTIMATE_DB)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/top_estimate.spef
  set top_spef $out/top_estimate.spef
  puts $report "top parasitics: estimated from the placement of $::env(FLAT_TOP_ESTIMATE_DB), development only"
} else {
  foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
                asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef} {
    read_lef $platform/lef/$file
  }
  set top_spef $::env(TOP_SPEF)
}

# both levels' netlists, with the hierarchy kept so that each partition's parasitics join at its pins
foreach name {TOP_ROUTED_NETLIST PORT_ROUTED_NETLIST} {
  if {[catch {read_verilog $::env($name)} message]} {
    finish FAIL "unreadable input $name: $message"
  }
}
if {[catch {link_design -hier bwr_top} message]} {
  finish FAIL "link_design bwr_top: $message"
}
# linking with the hierarchy gives each copy a module of its own (bwr_port, bwr_port_u_port1, ...)
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {![string match */* [get_full_name $cell]] && [regexp {^bwr_port(_|$)} [get_property $cell ref_name]]} {
    lappend partitions [get_full_name $cell]
  }
}
if {![llength $partitions]} {
  finish FAIL "no instance of bwr_port in $::env(TOP_ROUTED_NETLIST)"
}
puts $report "partitions: $partitions"

# parasitics, each partition's file under its own instance
if {[catch {read_spef $top_spef} message]} {
  finish FAIL "unreadable top SPEF: $message"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $::env(PORT_SPEF)} message]} {
    finish FAIL "unreadable input PORT_SPEF for $partition: $message"
  }
}

# annotation
# A driver whose net reaches no other pin has no wire to extract, and a tie cell drives a constant, so
# neither counts as missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed 0
set missing {}
set open_drivers 0
set tie_drivers 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr listed
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -of_objects $pin]
  } elseif {[llength $port]} {
    set net [get_nets -of_objects $port]
  } else {
    finish FAIL "unparsed line of report_parasitic_annotation: $line"
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [expr {[llength [get_pins -of_objects $net]] - [llength $pin]}]
  }
  if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr tie_drivers
  } elseif {$loads == 0} {
    incr open_drivers
  } else {
    lappend missing $name
  }
}
if {$listed != 2} {
  finish FAIL "report_parasitic_annotation gave no counts"
}
set file [open $out/unannotated.txt w]
puts $file [join $missing "\n"]
close $file
puts $report "annotation: [llength $missing] drivers without parasitics, $open_drivers with no load, $tie_drivers tie cells"
lappend summary unannotated [llength $missing]
set owners {}
foreach name $missing {
  set owner band
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set owner $partition
    }
  }
  dict incr owners $owner
}
# the placement estimate leaves the top's unbuilt clock nets out, which only a development run may accept
if {$estimated && [dict exists $owners band]} {
  puts $report "annotation: [dict get $owners band] drivers of the band without parasitics, accepted in development"
  set owners [dict remove $owners band]
}
if {[dict size $owners]} {
  finish FAIL "drivers without parasitics: $owners, listed in $out/unannotated.txt"
}

# reference of the port budgets
# Sign-off reads each partition as a macro at the top, so the top's budgets count from its own registers.
# The sign-off command's helper would count the partitions' registers as well here, and their earlier
# clocks would move the reference, so these procs take the band's registers alone.
proc clock_rise {clock} {
  with_output_to_variable table { report_clock_properties }
  if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)" $table -> rise]} {
    error "no waveform for $clock in report_clock_properties"
  }
  return $rise
}

# Macros, register files, clock gates and dividers are no sinks of the tree, and a register that the
# clock reaches inverted is left out.
proc register_clock_arrivals {clock} {
  global partitions
  set rise [clock_rise $clock]
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    set divider 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set divider 1
      }
    }
    if {$divider} {
      continue
    }
    set name [get_full_name $pin]
    set group band
    foreach partition $partitions {
      if {[string match $partition/* $name]} {
        set group partitions
      }
    }
    foreach scene $scenes {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no arrival of $clock at $name in scene $scene"
      }
      if {$early eq "---" && $late eq "---"} {
        continue
      }
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "unparsed arrival of $clock at $name: $early:$late"
      }
      dict set arrivals $scene $group $name [list [expr {($early + $late) / 2 - $rise}] $pin]
    }
  }
  return $arrivals
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# '-clock CLOCK' before the tree, and after it the clock pin of the band's register nearest the band's
# mean arrival at every scene
proc at_mean_arrival {clock} {
  global budget_reference budget_means budget_offset
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock]
  }
  if {[info exists budget_reference($clock)]} {
    return $budget_reference($clock)
  }
  foreach other [all_clocks] {
    if {![get_property $other is_virtual] && ![get_property $other is_propagated]} {
      set_propagated_clock $other
    }
  }

  set gaps {}
  set pins {}
  dict for {scene groups} [register_clock_arrivals $clock] {
    if {![dict exists $groups band]} {
      error "no register of the top's own on $clock in scene $scene"
    }
    set band [lmap entry [dict values [dict get $groups band]] { lindex $entry 0 }]
    set block $band
    if {[dict exists $groups partitions]} {
      lappend block {*}[lmap entry [dict values [dict get $groups partitions]] { lindex $entry 0 }]
    }
    set mean [average $band]
    dict set budget_means($clock) $scene [list [llength $band] $mean [llength $block] [average $block]]
    dict for {name entry} [dict get $groups band] {
      lassign $entry time pin
      dict set pins $name $pin
      dict lappend gaps $name [expr {abs($time - $mean)}]
    }
  }
  if {![dict size $gaps]} {
    error "no clock arrival of $clock at any register"
  }

  set ranked [lmap {name offsets} $gaps { list $name [tcl::mathfunc::max {*}$offsets] }]
  lassign [lindex [lsort -real -index 1 [lsort -index 0 $ranked]] 0] name offset
  set budget_offset($clock) $offset
  set budget_reference($clock) [list -clock $clock -reference_pin [dict get $pins $name]]
  return $budget_reference($clock)
}

# constraints with the tree's latency
# The SDC sets its port budgets from the mean clock arrival, which it reads only once the tree is marked built.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  finish FAIL "read_sdc $sdc_file: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    finish FAIL "clock [get_name $clock] is not propagated"
  }
}

# port budgets
foreach clock {clk ring_clk} {
  set budget [at_mean_arrival $clock]
  if {![dict exists $budget -reference_pin]} {
    finish FAIL "no mean clock arrival for $clock"
  }
  puts $report [format "port budgets of %s from %s, %.1f ps from the band's mean" $clock \
    [get_full_name [dict get $budget -reference_pin]] $budget_offset($clock)]
  dict for {scene figures} $budget_means($clock) {
    lassign $figures band_count band_mean block_count block_mean
    puts $report [format "mean arrival %s %s band registers %d mean_ps %.1f, all registers %d mean_ps %.1f" \
      $clock $scene $band_count $band_mean $block_count $block_mean]
  }
}

# slack: setup at the slow corner, hold at the fast one
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  finish FAIL "no timed path"
}
set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set tns 0.0
foreach path $failing {
  set tns [expr {$tns + [get_property $path slack]}]
}
set wns [format %.1f [get_property $worst slack]]
lappend summary $check wns_ps $wns tns_ps [format %.1f $tns] failing_endpoints [llength $failing]
puts $report [format "%s wns_ps %s tns_ps %.1f failing_endpoints %d" $check $wns $tns [llength $failing]]
foreach clock {clk ring_clk} {
  set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
  if {[llength $paths]} {
    puts $report [format "%s %s wns_ps %.1f" $check $clock [get_property [lindex $paths 0] slack]]
  }
}
report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end > $out/${check}_ends.txt
report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/${check}_paths.txt

# paths across each partition boundary, in and out
set boundary_pins {}
set boundary_worst {}
foreach partition $partitions {
  foreach direction {input output} {
    set pins [get_pins $partition/* -filter "direction == $direction"]
    lappend boundary_pins {*}$pins
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $report "boundary $partition $direction: no timed path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$boundary_worst eq "" || $slack < $boundary_worst} {
      set boundary_worst $slack
    }
    puts $report [format "boundary %s %s slack_ps %.1f from %s to %s" $partition $direction $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
lappend summary boundary_wns_ps [expr {$boundary_worst eq "" ? "none" : [format %.1f $boundary_worst]}]
report_checks -path_delay $delay -through $boundary_pins -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end > $out/boundary_ends.txt
report_checks -path_delay $delay -through $boundary_pins -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/boundary_paths.txt

# clock latency and skew at the band's registers, at each partition's and at all of them
# Skew is taken between the midpoints of each pin's early and late arrival, so that the derates don't count
# as skew. The register files are no registers here.
foreach clock {clk ring_clk} {
  if {[catch {clock_rise $clock} rise]} {
    finish FAIL $rise
  }
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      finish FAIL "no arrival of $clock at [get_full_name $pin]"
    }
    set early [expr {$early - $rise}]
    set late [expr {$late - $rise}]
    set owner band
    foreach partition $partitions {
      if {[string match $partition/* [get_full_name $pin]]} {
        set owner $partition
      }
    }
    foreach group [list $owner all] {
      dict lappend groups $group [list $early $late [expr {($early + $late) / 2}]]
    }
  }
  foreach group [list band {*}$partitions all] {
    if {![dict exists $groups $group]} {
      puts $report "latency $clock $group registers 0"
      continue
    }
    set arrivals [dict get $groups $group]
    set early [lsort -real -index 0 $arrivals]
    set late [lsort -real -index 1 $arrivals]
    set middle [lsort -real -index 2 $arrivals]
    set skew [expr {[lindex $middle end 2] - [lindex $middle 0 2]}]
    puts $report [format "latency %s %s registers %d min_ps %.1f max_ps %.1f skew_ps %.1f" $clock $group \
      [llength $arrivals] [lindex $early 0 0] [lindex $late end 1] $skew]
    if {$group eq "all"} {
      lappend summary ${clock}_skew_ps [format %.1f $skew]
    }
  }
}

if {$wns < 0} {
  finish FAIL "negative $check slack"
}
finish PASS
