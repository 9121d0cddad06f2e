source [file join [file dirname [info script]] setup.tcl]
load_design
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

set block [ord::get_db_block]
set domains [scan_domains]

# The band's segment of top chain k goes at its end, between u_port3/scan_out[k] and the scan_out[k]
# port, behind whatever buffers placement put on that net. The equivalence check holds every partition
# input to synthesis, and only the scan ports may be rewired, so no partition's scan_in changes driver.
# The net from u_port3 keeps its buffers and feeds the band's first flop, and the port moves to the
# output of the band's last one.
proc insert_segment {index flops} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set driver [scan_driver $net]
  if {$driver ne [[$block findInst u_port3] findITerm "scan_out\[$index\]"]} {
    error "scan_out\[$index\] is not driven from u_port3/scan_out\[$index\]"
  }
  $port disconnect
  $net rename "scan_band_in_$index"
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      set old [$si getNet]
      $si disconnect
      remove_unloaded_tie $old
    }
    $si connect $net
    set net [output_net $inst]
  }
  $port connect $net
  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  puts "scan chain $index: [llength $flops] band flops, from $first to $last"
}

# the pin that drives a net, looking back through buffers
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [scan_driver [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  return NULL
}

set core_chain_count 8
set core_chains [order_chains [join_synchronizers [dict get $domains clk]] $core_chain_count]
for {set k 0} {$k < $core_chain_count} {incr k} {
  insert_segment $k [lindex $core_chains $k]
}
insert_segment $core_chain_count [lindex [order_chains [join_synchronizers [dict get $domains ring_clk]] 1] 0]
check_top_chains $domains

save_stage
