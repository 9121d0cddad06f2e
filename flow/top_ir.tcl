source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(OUT)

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

# Both rails are given their voltage. Without it a lone VSS run takes 0.63 V, the nominal voltage of
# the partition's slow view, and turns power into 11% more current.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner typical

# The platform gives M8 and M9 no resistance, which the drop analysis refuses. These are the values of
# the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc read_text {path} {
  if {[catch {open $path} file]} {
    error "cannot read $path"
  }
  set text [read $file]
  close $file
  return $text
}

# sign-off reports, in the build folder of this stage unless named
set signoff_dir [file join [file dirname [file dirname $report]] signoff]
set port_report [expr {[info exists ::env(PORT_REPORT)] ? $::env(PORT_REPORT) : "$signoff_dir/bwr_port/report.json"}]
set top_report [expr {[info exists ::env(TOP_REPORT)] ? $::env(TOP_REPORT) : "$signoff_dir/bwr_top/report.json"}]
set top_limits [expr {[info exists ::env(TOP_LIMITS)] ? $::env(TOP_LIMITS) : "signoff/bwr_top.limits.toml"}]

# partition load at sign-off: the power figure of its own run, which holds the power added to its SRAMs
if {![regexp {"power_mw": ([-0-9.eE+]+)} [read_text $port_report] -> signoff_partition_mw]} {
  error "no power_mw figure in $port_report"
}

# partition load of the bump plan: placed power at input activity 0.5, with the SRAM power that
# sign-off adds
set sizing_partition_mw ""
set sizing_sram_mw 0.0
foreach line [split [read_text $::env(PARTITION_POWER)] "\n"] {
  if {[regexp {^power_mw (\S+)} $line -> value]} {
    set sizing_partition_mw $value
  } elseif {[regexp {^macros fakeregfile_64x64 (\d+)} $line -> count]} {
    set sizing_sram_mw [expr {1.5 * $count}]
  }
}
if {$sizing_partition_mw eq ""} {
  error "no power_mw in $::env(PARTITION_POWER)"
}
set sizing_partition_mw [expr {$sizing_partition_mw + $sizing_sram_mw}]

# band loads at sign-off: each instance as the top's run read it, with the power added to its SRAMs
set added_mw {}
if {[regexp {macro_mw\s*=\s*\{([^\}]*)\}} [read_text $top_limits] -> entries]} {
  foreach {-> cell value} [regexp -all -inline {(\w+)\s*=\s*([-0-9.eE+]+)} $entries] {
    dict set added_mw $cell $value
  }
}
set band_watts {}
set instances [file join [file dirname $top_report] power instances.tsv]
set lines [lrange [split [string trim [read_text $instances]] "\n"] 1 end]
foreach line $lines {
  lassign [split $line "\t"] name cell - - - watts
  if {$cell eq "bwr_port"} {
    continue
  }
  if {[dict exists $added_mw $cell]} {
    set watts [expr {$watts + [dict get $added_mw $cell] * 1e-3}]
  }
  dict set band_watts $name $watts
}
if {[dict size $band_watts] == 0} {
  error "no band instances in $instances"
}
set band_w 0.0
dict for {name watts} $band_watts {
  set band_w [expr {$band_w + $watts}]
}

# A layout rebuilt after that run can have renamed cells. The matched ones are scaled up to the band's
# sign-off total, and a layout that matches too little of it is refused.
set matched {}
set unmatched {}
set matched_w 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $band_watts $name]} {
    dict set matched [$inst getName] [dict get $band_watts $name]
    set matched_w [expr {$matched_w + [dict get $band_watts $name]}]
  } elseif {[[$inst getMaster] getName] ne "bwr_port"} {
    lappend unmatched [$inst getName]
  }
}
set matched_share [expr {$matched_w / $band_w}]
if {$matched_share < 0.8} {
  error [format "the layout matches %.1f%% of the band power in %s" [expr {100 * $matched_share}] $instances]
}

# Load points on the partitions' supply pins, so that each partition's current is spread over its M6
# straps at the 4.32 um pitch of its own M5 straps, where its grid draws from them. A point is a small
# block whose pin lies on the strap, so the analysis warns that it hangs on the partition's pins alone.
set probe_um 0.288
set lef [open ${report}_probes.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO ir_probe_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $probe_um BY $probe_um ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $lef "        RECT 0 0 $probe_um $probe_um ;\n    END\n  END $net\nEND ir_probe_$net"
}
puts $lef "END LIBRARY"
close $lef
read_lef ${report}_probes.lef

set half [expr {round($probe_um * $dbu / 2)}]
set pitch [expr {round(4.32 * $dbu)}]
set probes {}
set probe_count {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bwr_port"} {
    continue
  }
  set partition [$inst getName]
  lappend partitions $partition
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "$partition is placed $orient"
  }
  foreach net {VDD VSS} {
    set master [[ord::get_db] findMaster ir_probe_$net]
    set count 0
    foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set y [expr {$orient in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
        for {set x [expr {[$shape xMin] + $pitch / 2}]} {$x < [$shape xMax]} {incr x $pitch} {
          set place [expr {$orient in {MY R180} ? [$box xMax] - $x : [$box xMin] + $x}]
          set probe [odb::dbInst_create $block $master ir_probe_[dict size $probes]]
          $probe setLocation [expr {$place - $half}] [expr {$y - $half}]
          $probe setPlacementStatus FIRM
          [$probe findITerm $net] connect [$block findNet $net]
          dict set probes [$probe getName] [list $partition $net]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "$partition has no M6 pins on $net"
    }
    dict set probe_count $partition $net $count
  }
  set_pdnsim_inst_power -inst $partition -power 0.0 -corner typical
}
if {[llength $partitions] == 0} {
  error "no bwr_port instances"
}

proc load_partitions {partition_mw} {
  global probes probe_count
  dict for {probe place} $probes {
    lassign $place partition net
    set_pdnsim_inst_power -inst $probe -power [expr {$partition_mw * 1e-3 / [dict get $probe_count $partition $net]}] \
      -corner typical
  }
}

# feed points of the bumps, as sign-off takes them
set points {VDD {} VSS {}}
set net ""
foreach line [split [read_text $::env(BUMPS)] "\n"] {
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
dict for {net places} $points {
  if {[llength $places] == 0} {
    error "no sources of $net in $::env(BUMPS)"
  }
  set sources [open ${report}_$net.vsrc w]
  foreach place $places {
    puts $sources "[join $place {, }], 1.6, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $sources
}

proc analyze {net load summary} {
  global report supply points probes partitions
  set voltages ${report}_${net}_$load.csv
  set analysis [list analyze_power_grid -net $net -corner typical -vsrc ${report}_$net.vsrc -voltage_file $voltages]
  with_output_to_variable text $analysis
  puts $text
  if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE]+)\s*(\S*)} $text -> drop unit]} {
    error "no worst drop for $net in the analysis"
  }
  set worst_mv [expr {$unit eq "V" ? $drop * 1e3 : $drop}]

  # drop at the partitions' pins, from the load points
  set worst_pin {}
  foreach line [lrange [split [string trim [read_text $voltages]] "\n"] 1 end] {
    lassign [split $line ","] name - - x y volts
    if {![dict exists $probes $name]} {
      continue
    }
    set partition [lindex [dict get $probes $name] 0]
    set pin_mv [expr {1e3 * ($net eq "VDD" ? $supply - $volts : $volts)}]
    if {![dict exists $worst_pin $partition] || $pin_mv > [lindex [dict get $worst_pin $partition] 0]} {
      dict set worst_pin $partition [list $pin_mv $x $y]
    }
  }
  set pin_mv -1.0
  foreach partition $partitions {
    if {![dict exists $worst_pin $partition]} {
      error "no load point of $partition in $voltages"
    }
    lassign [dict get $worst_pin $partition] drop x y
    puts $summary [format "pin %s %s %s drop_mv %.2f drop_pct %.3f at %.3f %.3f" $net $load $partition \
      $drop [expr {$drop / ($supply * 10)}] $x $y]
    if {$drop > $pin_mv} {
      lassign [list $drop $partition $x $y] pin_mv pin_partition pin_x pin_y
    }
  }
  puts $summary [format "ir %s %s feed_points %d worst_drop_mv %.2f worst_drop_pct %.3f pin_drop_mv %.2f\
    pin_drop_pct %.3f worst_pin %s at %.3f %.3f" $net $load [llength [dict get $points $net]] $worst_mv \
    [expr {$worst_mv / ($supply * 10)}] $pin_mv [expr {$pin_mv / ($supply * 10)}] $pin_partition $pin_x $pin_y]
  return [expr {$pin_mv / ($supply * 10)}]
}

# The summary is written under another name and moved at the end, so a failed run leaves none.
set summary [open $report.txt.partial w]
puts $summary "layout_sha256 [lindex [exec sha256sum $::env(IN_DB)] 0]"
puts $summary [format "load signoff partition_mw %.3f band_mw %.3f band_matched_pct %.1f band_unmatched %d" \
  $signoff_partition_mw [expr {$band_w * 1e3}] [expr {100 * $matched_share}] [llength $unmatched]]
puts $summary [format "load sizing partition_mw %.3f band placed" $sizing_partition_mw]

# The bump plan's load comes first, while the band keeps its own computed power. Its two SRAMs go
# without the 5 mW that sign-off adds, which is small beside the block's.
load_partitions $sizing_partition_mw
foreach net {VDD VSS} {
  set sizing($net) [analyze $net sizing $summary]
}

# sign-off's loads
load_partitions $signoff_partition_mw
dict for {name watts} $matched {
  set_pdnsim_inst_power -inst $name -power [expr {$watts / $matched_share}] -corner typical
}
foreach name $unmatched {
  set_pdnsim_inst_power -inst $name -power 0.0 -corner typical
}
foreach net {VDD VSS} {
  set signoff($net) [analyze $net signoff $summary]
}

foreach net {VDD VSS} {
  puts $summary [format "margin %s pin_drop_pct %.3f" $net [expr {$sizing($net) - $signoff($net)}]]
}
close $summary
file rename -force $report.txt.partial $report.txt
