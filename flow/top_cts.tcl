source [file join [file dirname [info script]] setup.tcl]
load_design
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] top_clocks.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# clock wires are priced as M5, where the tree is routed
set_wire_rc -clock -layer M5

# SRAM clock gates
# As in the partition, the gates of the band's two register files are taken off clk while the tree is
# built, set beside their macro's clock pin and sized up, and hung back on the tree afterwards.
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
    if {[string match fakeregfile* [[[$pin getInst] getMaster] getName]]} {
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
set srams [lmap inst [$block getInsts] {
  expr {[string match fakeregfile* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $sram_gates] != 2 * [llength $srams]} {
  error "found [llength $sram_gates] SRAM clock gates on clk for [llength $srams] register files"
}
detailed_placement

# tree
# The partitions' clock pins are sinks whose views give the insertion delay inside.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# branches hung by arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances the band's registers against the earliest register inside a partition (the
# least insertion of its view), which leaves the partitions' registers well behind the band's. For
# ring_clk each partition's pin hangs on the tap that brings its latest register (the largest insertion)
# to the band's mean at FF.
lassign [view_insertion [partition_view fast] ring_clk] inside_min inside_max
set band_mean [mean_arrival [band_register_pins ring_clk] ring_clk fast]
foreach name [partitions] {
  set pin [[$block findInst $name] findITerm ring_clk]
  set target [expr {$band_mean - $inside_max}]
  hang_branch ring_clk_$name ring_clk [list $pin] [list [get_pins $name/ring_clk]] $target
  delay_until ring_clk_$name ring_clk [[$block findInst ring_clk_$name] findITerm A] \
    [list [get_pins $name/ring_clk]] $target
}

# For clk the partitions' west and east ports are timed against the band's mean arrival, and nothing can
# be added on their nets. Hold at a partition's inputs gains what its clock loses against the band's, and
# hold at its outputs loses it. The band's branches are delayed a buffer stage at a time until the worst
# input hold at FF has 12 ps in hand. The SRAM branch is hung next, and then each partition's pin takes
# buffer stages beside it for what its input hold has over. The partitions' registers then come as late
# as FF hold allows, which is what setup at SS wants of paths into them. Routing took 12.3 ps of hold
# from u_port2's west inputs in run top-4 (to -0.3 ps), so 20 ps are kept in hand here.
read_sdc $::env(SDC)
estimate_parasitics -placement
set hold_in_hand 20.0
set band_pins [band_register_pins clk]
set needs [lmap name [partitions] {expr {$hold_in_hand - [pin_hold $name]}}]
set wanted [tcl::mathfunc::max 0 {*}$needs]
set start_mean [mean_arrival $band_pins clk fast]
set ::band_delay_buffers 0
for {set round 0} {$round < 8} {incr round} {
  set shift [expr {[mean_arrival $band_pins clk fast] - $start_mean}]
  puts [format "band registers %.1f ps later at FF, %.1f ps wanted" $shift $wanted]
  if {$shift >= $wanted} {
    break
  }
  delay_band_branches [$block findNet clk] $round
  detailed_placement
  estimate_parasitics -placement
}
puts "band delay buffers: $::band_delay_buffers"

# The SRAM clock pins lead the band's registers by 60 ps at FF, the lead that the SRAM's hold time needs.
# The branch hangs on the latest tap that is not too late, and buffer stages make up the rest.
set sram_pins {}
foreach inst $srams {
  lappend sram_pins [get_pins [$inst getName]/rclk] [get_pins [$inst getName]/wclk]
}
set target [expr {[mean_arrival $band_pins clk fast] - 60}]
hang_branch sram_clock_band clk [lmap gate $sram_gates {$gate findITerm CLK}] $sram_pins $target
delay_until sram_clock_band clk [[$block findInst sram_clock_band] findITerm A] $sram_pins $target

foreach name [partitions] {
  set over [expr {[pin_hold $name] - $hold_in_hand}]
  set pin [get_pins $name/clk]
  delay_until clk_$name clk [[$block findInst $name] findITerm clk] [list $pin] \
    [expr {[clock_pin_arrival $pin clk fast] + $over}]
}
foreach name [partitions] {
  pin_hold $name
}
set_dont_touch [get_cells {ring_clk_u_port* clk_u_port* sram_clock_band* band_delay_*}]

# port budgets follow the tree
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_top_clocks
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
report_top_clocks

save_stage
