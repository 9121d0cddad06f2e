source [file join [file dirname [info script]] setup.tcl]
load_design

set report $::env(OUT)
file mkdir $report

# placed timing at the slow corner, with the constraints' 5% derates and locked uncertainty
estimate_parasitics -placement
set summary [open $report.txt w]
proc logic_depth {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_name [get_cells -of_objects $pin]]
    }
  }
  return [llength [lsort -unique $cells]]
}
foreach clock {clk ring_clk} {
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $summary [format "%s wns_ps %s tns_ps %.1f failing_endpoints %d" $clock $wns $tns [llength $failing]]
}
puts $summary "worst paths (slack ps, logic depth, start, end)"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [format "  %8.1f %3d %s %s" [get_property $path slack] [logic_depth $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -group_path_count 20 -fields {fanout} -format end > $report/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report/setup_paths.txt
report_failing_paths -format tsv -max_count 200 -file $report/failing_paths.tsv
report_tns > $report/tns.txt
report_wns > $report/wns.txt

# area and thresholds
report_design_area > $report/area.txt
report_cell_usage > $report/cell_usage.txt
set threshold_counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr threshold_counts $vt
    incr cells
  }
}
dict for {vt count} $threshold_counts {
  puts $summary [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}

# congestion from a global route of the placement
set_global_routing_layer_adjustment M2-M6 0.3
global_route -allow_congestion -congestion_report_file $report/congestion.rpt
estimate_parasitics -global_routing
set overflow 0
set edges 0
set file [open $report/congestion.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    incr edges
    incr overflow [expr {$usage - $capacity}]
  }
}
close $file
puts $summary "global_route overflow_tracks $overflow over_capacity_edges $edges"
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $summary [format "global_route worst_setup_slack_ps %.1f" [get_property $worst slack]]
close $summary
