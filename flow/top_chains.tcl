# The scan loads of a net, looking through buffers that placement put on a chain: scan inputs of flops,
# chain k of a partition, or "end" at scan_out[k].
proc scan_loads {net k} {
  set loads {}
  if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] "scan_out\[$k\]"] >= 0} {
    lappend loads end
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {$pin eq "scan_in\[$k\]" && $master eq "bwr_port"} {
      lappend loads [list partition $inst]
    } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
      lappend loads {*}[scan_loads [[$inst getFirstOutput] getNet] $k]
    }
  }
  return $loads
}

# Walks every top chain from scan_in[k] to scan_out[k], through each partition's own chain k and the
# band's flops, and fails on a branch, a break, a flop of the wrong clock, a flop on no chain or on two,
# a partition out of order, or a synchronizer's first stage that shifts into anything but its second.
proc check_top_chains {domains} {
  set block [ord::get_db_block]
  set faults {}
  set seen {}
  for {set k 0} {$k < 9} {incr k} {
    set clock [expr {$k < 8 ? "clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set partitions {}
    set flops {}
    set ended 0
    while {$net ne "NULL" && !$ended && [llength $flops] < 100000} {
      set next [scan_loads $net $k]
      if {[lsearch -exact $next end] >= 0} {
        set ended 1
        break
      }
      if {[llength $next] != 1} {
        lappend faults "chain $k: [llength $next] scan loads behind [$net getName]"
        break
      }
      lassign [lindex $next 0] kind inst
      if {$kind eq "partition"} {
        lappend partitions [$inst getName]
        set net [[$inst findITerm "scan_out\[$k\]"] getNet]
      } else {
        lappend flops [$inst getName]
        dict incr seen [$inst getName]
        set net [[$inst findITerm QN] getNet]
      }
    }
    if {!$ended} {
      lappend faults "chain $k does not reach scan_out\[$k\]"
    }
    if {$partitions ne {u_port0 u_port1 u_port2 u_port3}} {
      lappend faults "chain $k passes the partitions as {$partitions}"
    }
    set own [lmap flop [dict get $domains $clock] {[lindex $flop 0] getName}]
    foreach name $flops {
      if {[lsearch -exact $own $name] < 0} {
        lappend faults "chain $k holds $name, which is not clocked by $clock"
      }
    }
    foreach name $flops following [lrange $flops 1 end] {
      if {[string match *first_stage* $name] && $following ne [string map {first_stage second_stage} $name]} {
        lappend faults "chain $k: $name shifts into '$following', not into its second stage"
      }
    }
    set end [expr {$ended ? "ends" : "open"}]
    puts "top chain $k: [llength $flops] band flops, partitions [join $partitions { }], $end"
  }

  foreach {clock flops} $domains {
    foreach flop $flops {
      set name [[lindex $flop 0] getName]
      set count [expr {[dict exists $seen $name] ? [dict get $seen $name] : 0}]
      if {$count != 1} {
        lappend faults "$name is on $count chains"
      }
    }
  }
  foreach fault [lrange $faults 0 19] {
    puts "chain fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] scan chain faults"
  }
}
