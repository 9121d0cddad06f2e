source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]

# typical corner, at which sign-off reads power and IR drop
set typical_files {}
foreach file $liberty_files {
  if {[string match *fakeregfile* $file] || $file in $::env(BLOCK_LIBERTY)} {
    lappend typical_files $file
    continue
  }
  set typical_file [string map {_SS_ _TT_} $file]
  read_liberty $typical_file
  lappend typical_files $typical_file
}
define_scene typical -liberty $typical_files
read_sdc $::env(SDC)
set_power_activity -input -activity 0.5

# The platform gives M8 and M9 no resistance, which the drop analysis refuses. These are the values of
# the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each partition draws its own power, with the SRAM power that sign-off adds. The band's two SRAMs keep
# their Liberty power, since their added 5 mW is small beside the block's.
set partition_mw ""
set file [open $::env(PARTITION_POWER)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^power_mw (\S+)} $line -> value]} {
    set partition_mw $value
  } elseif {[regexp {^macros fakeregfile_64x64 (\d+)} $line -> count]} {
    set partition_sram_mw [expr {1.5 * $count}]
  }
}
close $file
if {$partition_mw eq ""} {
  error "no power_mw in $::env(PARTITION_POWER)"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bwr_port"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {($partition_mw + $partition_sram_mw) * 1e-3}] \
      -corner typical
  }
}

# feed points of the bumps, as sign-off takes them, at the typical corner's 0.7 V
set supply 0.7
set points {VDD {} VSS {}}
set net ""
set file [open $::env(BUMPS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
    continue
  }
  if {$net ne "" && [string trim $line] eq "\]"} {
    set net ""
  }
  if {$net ne ""} {
    foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line] {
      dict lappend points $net [list $x $y]
    }
  }
}
close $file

set report $::env(OUT)
set summary [open $report.txt w]
dict for {net places} $points {
  if {[llength $places] == 0} {
    error "no sources of $net in $::env(BUMPS)"
  }
  set sources [open ${report}_$net.vsrc w]
  foreach place $places {
    puts $sources "[join $place {, }], 1.6, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $sources
  set analysis [list analyze_power_grid -net $net -corner typical -vsrc ${report}_$net.vsrc \
    -voltage_file ${report}_$net.csv]
  with_output_to_variable text $analysis
  puts $text
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE]+)\s*(\S*)} $text -> drop unit]} {
    error "no worst drop for $net in the analysis"
  }
  set drop_mv [expr {$unit eq "V" ? $drop * 1e3 : $drop}]
  puts $summary [format "ir %s feed_points %d worst_drop_mv %.2f worst_drop_pct %.2f" \
    $net [llength $places] $drop_mv [expr {$drop_mv / ($supply * 1e3) * 100}]]
}
close $summary
