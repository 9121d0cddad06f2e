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
proc scan_domains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  return $domains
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

proc output_net {inst} {
  set block [ord::get_db_block]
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
