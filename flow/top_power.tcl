source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# typical corner, at which sign-off reads power and IR drop
# A partition's timing view carries no power, so the top counts each partition at its own figure.
set typical_files {}
foreach file $liberty_files {
  set block_view [expr {[info exists ::env(BLOCK_LIBERTY)] && $file in $::env(BLOCK_LIBERTY)}]
  if {[string match *fakeregfile* $file] || $block_view} {
    lappend typical_files $file
    continue
  }
  set typical_file [string map {_SS_ _TT_} $file]
  read_liberty $typical_file
  lappend typical_files $typical_file
}
define_scene typical -liberty $typical_files
read_sdc $::env(SDC)
estimate_parasitics -placement

# The sustained workload presents new random headers on every lane in every cycle, so half of the
# input bits toggle in each cycle.
set_power_activity -input -activity 0.5
report_power -scene typical
with_output_to_variable text {report_power -scene typical -digits 6}
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "no total in the power report"
}

set summary [open $::env(OUT).txt w]
set die [$block getDieArea]
puts $summary [format "level %s" $::env(LEVEL)]
puts $summary [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "power_mw %.3f internal %.3f switching %.3f leakage %.3f" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

# macros by kind, for the SRAM power that sign-off adds to Liberty's
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr kinds [$master getName]
  }
}
dict for {kind count} $kinds {
  puts $summary "macros $kind $count"
}

# supply straps on M9, where the bumps land
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      puts $summary [format "strap %s M9 %.3f %.3f %.3f" $net_name \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $summary
