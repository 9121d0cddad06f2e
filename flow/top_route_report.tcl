source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_clocks.tcl]

set report $::env(OUT)
file mkdir $report

# parasitics of the routed wires, then the constraints again so that budgets follow the extracted tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report/bwr_top.spef
read_spef $report/bwr_top.spef
read_sdc $::env(SDC)
set summary [open $report.txt w]

# setup at the slow corner, hold at the fast one, and each the other way round for reference
foreach {scene delay} {slow max fast min slow min fast max} {
  set check [dict get {max setup min hold} $delay]
  # all groups as well, for the bounds on crossings (set_max_delay), which form a group of their own
  foreach clock {clk ring_clk all} {
    set group [expr {$clock eq "all" ? {} : [list -path_group $clock]}]
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$group -sort_by_slack] 0]
    set failing [find_timing_paths -path_delay $delay -scenes $scene {*}$group \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set wns [expr {[llength $worst] ? [format %.1f [get_property $worst slack]] : "none"}]
    puts $summary [format "%s %s %s wns_ps %s tns_ps %.1f failing_endpoints %d" \
      $check $scene $clock $wns $tns [llength $failing]]
  }
  report_checks -path_delay $delay -scenes $scene -group_path_count 20 -endpoint_path_count 1 -format end \
    > $report/${check}_${scene}_ends.txt
  report_checks -path_delay $delay -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $report/${check}_${scene}_paths.txt
}

# clock tree
report_clock_latency > $report/clock_latency.txt
report_clock_skew > $report/clock_skew.txt
report_top_clocks $summary

# thresholds and area, fill and decap left out
set threshold_counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr threshold_counts $vt
    incr cells
  }
}
puts $summary "cells $cells"
dict for {vt count} $threshold_counts {
  puts $summary [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
report_design_area > $report/area.txt
report_cell_usage > $report/cell_usage.txt

# routing: the markers that detailed routing left, from its own report
set markers 0
set drc_report [file rootname $::env(IN_DB)]_drc.rpt
set file [open $drc_report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts $summary "router_violations $markers"

# global route: tracks over capacity, before and after repair, in the routing stage
foreach suffix {congestion congestion_repaired} {
  set overflow 0
  set edges 0
  set file [open $::env(ROUTE)_$suffix.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $file
  puts $summary "global_route $suffix overflow_tracks $overflow over_capacity_edges $edges"
}
puts $summary "antenna_violations [check_antennas -report_file $report/antennas.rpt]"
close $summary
