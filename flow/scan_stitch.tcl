source [file join [file dirname [info script]] setup.tcl]
load_design
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set domains [scan_domains]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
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
