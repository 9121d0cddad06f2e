source [file join [file dirname [info script]] setup.tcl]
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock root of a register: back through clock gates, buffers and inverters to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock domain, with their places
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "[$inst getName] is clocked from '$root', not from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A synchronizer's second stage follows its first, so that no chain ends on a first stage and
# the first stage shifts only into its own second.
proc join_synchronizers {flops} {
  set by_name {}
  foreach flop $flops {
    dict set by_name [[lindex $flop 0] getName] $flop
  }
  set units {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[string match *second_stage* $name] && [dict exists $by_name [string map {second_stage first_stage} $name]]} {
      continue
    }
    set unit [list $flop]
    if {[string match *first_stage* $name]} {
      set partner [string map {first_stage second_stage} $name]
      if {![dict exists $by_name $partner]} {
        error "no second stage for $name"
      }
      lappend unit [dict get $by_name $partner]
    }
    lappend units $unit
  }
  return $units
}

# Each chain takes one stripe of the die, sorted by x, up its west half and down its east half, so that
# both ends lie at the south edge beside the scan ports.
proc order_chains {units count} {
  set units [lsort -real -index {0 1} $units]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set taken 0
  foreach unit $units {
    lappend chain $unit
    incr taken [llength $unit]
    if {$taken >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  set ordered {}
  foreach chain $chains {
    set half [expr {[llength $chain] / 2}]
    set up [lsort -real -increasing -index {0 2} [lrange $chain 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index {0 2} [lrange $chain $half end]]
    set flops {}
    foreach unit [concat $up $down] {
      foreach flop $unit {
        lappend flops [lindex $flop 0]
      }
    }
    lappend ordered $flops
  }
  return $ordered
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  } elseif {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

proc stitch {index flops} {
  global block
  set scan_in [port_net "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst]
  }

  # the buffer behind the scan output port takes the last flop instead of its tie
  set scan_out [port_net "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $scan_out disconnect
    $scan_out connect $net
  }
  remove_unloaded_tie $old
  puts "scan chain $index: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

set core_chain_count 8
set core_chains [order_chains [join_synchronizers [dict get $domains clk]] $core_chain_count]
for {set k 0} {$k < $core_chain_count} {incr k} {
  stitch $k [lindex $core_chains $k]
}
stitch $core_chain_count [lindex [order_chains [join_synchronizers [dict get $domains ring_clk]] 1] 0]

save_stage
