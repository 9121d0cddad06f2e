source [file join [file dirname [info script]] setup.tcl]
load_design
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] top_chains.tcl]

set block [ord::get_db_block]
set domains [scan_domains]

# The band lies between u_port1 and u_port2, so its segment of top chain k is put in front of
# u_port2/scan_in[k], behind whatever buffers placement put on the net from u_port1/scan_out[k].
proc insert_segment {index flops} {
  set block [ord::get_db_block]
  set upper [[$block findInst u_port1] findITerm "scan_out\[$index\]"]
  set lower [[$block findInst u_port2] findITerm "scan_in\[$index\]"]
  set net [$lower getNet]
  if {$net eq "NULL" || [scan_loads [$upper getNet] $index] ne [list [list partition [$lower getInst]]]} {
    error "u_port1/scan_out\[$index\] does not drive u_port2/scan_in\[$index\]"
  }
  $lower disconnect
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
  $lower connect $net
  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  puts "scan chain $index: [llength $flops] band flops, from $first to $last"
}

set core_chain_count 8
set core_chains [order_chains [join_synchronizers [dict get $domains clk]] $core_chain_count]
for {set k 0} {$k < $core_chain_count} {incr k} {
  insert_segment $k [lindex $core_chains $k]
}
insert_segment $core_chain_count [lindex [order_chains [join_synchronizers [dict get $domains ring_clk]] 1] 0]
check_top_chains $domains

save_stage
