# clock insertion inside a partition, from its timing view: min and max clock tree path of a clock pin
proc view_insertion {file pin} {
  set channel [open |[list gzip -cdf $file]]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $file"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set insertion {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*values\\(\"(\[-0-9.eE\]+)" $body -> value]} {
      error "no ${kind}_clock_tree_path for $pin in $file"
    }
    lappend insertion $value
  }
  return $insertion
}

# arrival of the rising clock edge at a pin, midway between early and late
proc clock_pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# clock pins of the band's own registers: no partition, SRAM or clock gate
proc band_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "bwr_port" && ![string match fakeregfile* $master] && ![string match ICG* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins clock scene} {
  set times [lmap pin $pins {
    set time [clock_pin_arrival $pin $clock $scene]
    expr {$time eq "" ? [continue] : $time}
  }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc partitions {} {
  return [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "bwr_port" ? [$inst getName] : [continue]}
  }]]
}

proc partition_view {scene} {
  return [lindex $::env([dict get {slow BLOCK_LIBERTY fast BLOCK_LIBERTY_FAST} $scene]) 0]
}

# Latency and skew of the band's registers, of each partition's registers (its clock pin plus the
# earliest and latest insertion that its view gives) and of the band's SRAM clock pins, at both corners.
proc report_top_clocks {{channel stdout}} {
  set block [ord::get_db_block]
  foreach clock {clk ring_clk} {
    set register_pins [band_register_pins $clock]
    set sram_pins {}
    foreach inst [$block getInsts] {
      if {$clock eq "clk" && [string match fakeregfile* [[$inst getMaster] getName]]} {
        lappend sram_pins [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]
      }
    }
    foreach scene {slow fast} {
      set arrivals [lsort -real [lmap pin $register_pins {
        set time [clock_pin_arrival $pin $clock $scene]
        expr {$time eq "" ? [continue] : $time}
      }]]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [lindex $arrivals 0]
      set high [lindex $arrivals end]
      puts $channel [format "clock %s %s band_registers %d latency_ps %.1f to %.1f mean %.1f skew_ps %.1f" \
        $clock $scene [llength $arrivals] $low $high $mean [expr {$high - $low}]]
      foreach inst [partitions] {
        set pin_time [clock_pin_arrival [get_pins $inst/$clock] $clock $scene]
        lassign [view_insertion [partition_view $scene] $clock] inside_min inside_max
        set earliest [expr {$pin_time + $inside_min}]
        set latest [expr {$pin_time + $inside_max}]
        set low [expr {min($low, $earliest)}]
        set high [expr {max($high, $latest)}]
        set line [format "clock %s %s %s pin_ps %.1f inside_ps %.1f to %.1f" \
          $clock $scene $inst $pin_time $inside_min $inside_max]
        puts $channel [format "%s registers_from_band_mean_ps %+.1f to %+.1f" \
          $line [expr {$earliest - $mean}] [expr {$latest - $mean}]]
      }
      puts $channel [format "clock %s %s all_registers_skew_ps %.1f" $clock $scene [expr {$high - $low}]]
      if {[llength $sram_pins]} {
        set leads [lsort -real [lmap pin $sram_pins {expr {$mean - [clock_pin_arrival $pin $clock $scene]}}]]
        puts $channel [format "clock %s %s sram_clock_lead_ps %.1f to %.1f over %d pins" \
          $clock $scene [lindex $leads 0] [lindex $leads end] [llength $leads]]
      }
    }
  }
}

# nets of a clock's tree that feed no partition, with the output pins that drive them
proc tree_taps {clock} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet* [$net getName]] || [clock_root $net] ne $clock
        || [feeds_partition $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend taps [list $net [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  return $taps
}

proc new_clock_buffer {name master loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $loads {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A new buffer drives the given pins and hangs on the tree net whose arrival at FF brings the measured
# pins closest to a target without passing it. The delay from tap to pins is measured on a first tap, and
# the tap is chosen again with it until it stays.
proc hang_branch {name clock driven measured target} {
  set buffer [new_clock_buffer $name BUFx12_ASAP7_75t_L $driven]
  detailed_placement
  set taps [tree_taps $clock]
  set input [$buffer findITerm A]
  set tap [lindex $taps 0]
  for {set round 0} {$round < 4} {incr round} {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $tap 0]
    estimate_parasitics -placement
    set delay [expr {[mean_arrival $measured $clock fast] - [clock_pin_arrival [lindex $tap 1] $clock fast]}]
    set best ""
    foreach candidate $taps {
      set early [expr {$target - [clock_pin_arrival [lindex $candidate 1] $clock fast] - $delay}]
      set miss [expr {$early >= -3 ? $early : 1000 - $early}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $candidate $miss]
      }
    }
    if {[lindex $best 0] eq $tap} {
      break
    }
    set tap [lindex $best 0]
  }
  if {[$input getNet] ne [lindex $tap 0]} {
    $input disconnect
    $input connect [lindex $tap 0]
    estimate_parasitics -placement
  }
  puts [format "%s: tap %s, pins at %.1f ps against a target of %.1f ps at FF" \
    $name [[lindex $tap 0] getName] [mean_arrival $measured $clock fast] $target]
}

# buffer stages in front of a clock pin until the measured pins come within half a stage of the target
# at FF
proc delay_until {name clock iterm measured target} {
  for {set stage 0} {$stage < 6 && [mean_arrival $measured $clock fast] < $target - 7} {incr stage} {
    set feed [$iterm getNet]
    set buffer [new_clock_buffer ${name}_delay_$stage BUFx8_ASAP7_75t_L [list $iterm]]
    [$buffer findITerm A] connect $feed
    set iterm [$buffer findITerm A]
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay stages, pins at %.1f ps against a target of %.1f ps at FF" \
    $name $stage [mean_arrival $measured $clock fast] $target]
}

# whether a partition's clock pin hangs anywhere below a tree net
proc feeds_partition {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "bwr_port"} {
      return 1
    }
    if {[regexp {^(BUF|INV)} $master] && [feeds_partition [[[$iterm getInst] getFirstOutput] getNet]]} {
      return 1
    }
  }
  return 0
}

# one buffer in front of every branch below the net that feeds no partition
proc delay_band_branches {net round} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "bwr_port"} {
      continue
    }
    set output [expr {[regexp {^(BUF|INV)} $master] ? [[$inst getFirstOutput] getNet] : "NULL"}]
    if {$output ne "NULL" && [feeds_partition $output]} {
      delay_band_branches $output $round
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    set buffer [new_clock_buffer band_delay_${round}_[$net getName] BUFx12_ASAP7_75t_L $loads]
    [$buffer findITerm A] connect $net
    incr ::band_delay_buffers
  }
}

# worst hold slack at FF at a partition's pins that meet top ports (inputs) and at those ports (outputs)
proc pin_hold {name} {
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
  set input_slack [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $inputs] 0] slack]
  set output_slack [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $outputs] 0] \
    slack]
  puts [format "%s: hold at FF %.1f ps at its inputs, %.1f ps at its outputs" \
    $name $input_slack $output_slack]
  return $input_slack
}
