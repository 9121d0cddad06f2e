source [file join [file dirname [info script]] setup.tcl]
load_design
source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# clock wires are priced as M5, where the tree is routed
set_wire_rc -clock -layer M5

# SRAM clock gates
# Each register file takes its read and write clocks from a clock gate of its own. The gates are taken
# off clk while the register tree is built, so that the tree builder does not balance the SRAM clock pins
# with the registers, and are given a branch of their own below. Each gate is set beside its macro's
# clock pin and sized up, because an ICGx1 drives the 25 fF pin with a slew of over 150 ps.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne "clk"} {
    continue
  }
  set macro_pin ""
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set macro_pin $pin
    }
  }
  if {$macro_pin eq ""} {
    continue
  }
  $clock_pin disconnect
  set box [$macro_pin getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
  lappend sram_gates $inst
}
set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $sram_gates] != 2 * $macros} {
  error "found [llength $sram_gates] SRAM clock gates on clk for $macros register files, expected two each"
}
detailed_placement

# register tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# SRAM branch
# One buffer for each row of macros (bucket banks and hold buffer, north and south) drives that row's
# gates, and hangs on the output of the register tree's root buffer. The SRAM clock pins are then
# clocked ahead of the registers that drive their inputs, as the SRAM's hold time needs at the fast
# corner.
foreach pin [[$block findNet clk] getITerms] {
  if {[$pin isInputSignal]} {
    set trunk [[[$pin getInst] getFirstOutput] getNet]
  }
}

set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set groups {}
foreach gate $sram_gates {
  set unit [expr {[string match u_meter* [$gate getName]] ? "bucket" : "hold"}]
  set side [expr {[lindex [$gate getLocation] 1] > $middle ? "north" : "south"}]
  dict lappend groups ${unit}_$side $gate
}
dict for {group gates} $groups {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] sram_clock_buffer_$group]
  set net [odb::dbNet_create $block sram_clock_$group]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
    [$gate findITerm CLK] connect $net
  }
  $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
}
detailed_placement
set_dont_touch [get_cells {sram_clock_*}]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_sram_clock_lead
report_worst_slack -max
report_worst_slack -min

# repair
# Setup at the slow corner, then hold at the fast one with a little in hand for routing.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 10
report_checks -path_delay min -scenes fast -format end -group_path_count 10
report_sram_clock_lead

save_stage
