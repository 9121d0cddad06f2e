source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_cones.tcl]
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]

# both designs from the same values
eco::read_netlist resynthesized $::env(ECO_NETLIST)
eco::read_block routed
eco::simulate resynthesized
eco::simulate routed
foreach net [array names ::eco::routed::value] {
  set value $::eco::routed::value($net)
  if {$value != 0 && $value != $::eco::mask} {
    lappend equal_nets($value) $net
  }
}

proc is_register {design inst} {
  set master [set ::eco::${design}::master($inst)]
  return [expr {[regexp {^(DFF|SDF)} $master]}]
}

proc output_nets {design inst} {
  lassign [eco::describe [set ::eco::${design}::master($inst)]] inputs outputs
  set nets {}
  foreach {pin net} [set ::eco::${design}::pins($inst)] {
    if {[dict exists $outputs $pin]} {
      lappend nets $net
    }
  }
  return $nets
}

# the routing as the flow left it, opened for the edits
set fillers {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
remove_fillers
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M5 0.3
set_global_routing_layer_adjustment M6 0.15
global_route -start_incremental

# new registers
set new_registers {}
foreach inst [array names ::eco::resynthesized::master] {
  if {[is_register resynthesized $inst] && ![info exists ::eco::routed::master($inst)]} {
    lappend new_registers $inst
  }
}
# their reset value is 0, which the inverted output shows as 1
set hold {}
foreach inst $new_registers {
  dict set hold "source:$inst/QN" 1
}
puts "new registers: $new_registers"

# changed logic: the fan-out of the new registers, up to the first gate whose output equals one of its
# unchanged inputs while the new registers hold their reset value
# That input is the substitution point, and the new gate takes over its loads in the same module. Only
# modules whose hierarchy synthesis keeps have such points, since a flat gate names no module.
set changed {}
set substitutions {}
set endpoints {}
set front {}
foreach inst $new_registers {
  lappend front {*}[output_nets resynthesized $inst]
}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $changed $net]} {
    continue
  }
  dict set changed $net 1
  if {![info exists ::eco::resynthesized::loads($net)]} {
    continue
  }
  foreach load $::eco::resynthesized::loads($net) {
    lassign $load inst pin
    set master $::eco::resynthesized::master($inst)
    lassign [eco::describe $master] inputs outputs
    set kinds [lsort -unique [lmap {output description} $outputs {lindex $description 0}]]
    if {"source" in $kinds} {
      lappend endpoints [list $inst $pin $net]
      continue
    }
    set substituted 0
    if {[string first . $inst] < 0} {
      set outputs_checked {}
    } else {
      set outputs_checked [output_nets resynthesized $inst]
    }
    foreach output $outputs_checked {
      foreach {input input_net} $::eco::resynthesized::pins($inst) {
        if {$input ni $inputs || [dict exists $changed $input_net]} {
          continue
        }
        if {[eco::exact_equal resynthesized $output resynthesized $input_net $hold] eq "1"} {
          lappend substitutions [list $output $input_net $inst]
          dict set changed $output 1
          set substituted 1
          break
        }
      }
    }
    if {!$substituted} {
      lappend front {*}[output_nets resynthesized $inst]
    }
  }
}
set endpoints [lsort -unique $endpoints]
puts "substitution points: [llength $substitutions]"
puts "changed register and macro inputs: [lmap endpoint $endpoints {string cat [lindex $endpoint 0] / [lindex $endpoint 1]}]"

# the routed net equal to a resynthesized one, if any, proved over their whole support
# A candidate whose support is too wide to prove is refused, and the cone is copied instead. Random
# values rarely reach one register address, so a read mux that differed only there looked equal.
proc routed_equal {net} {
  global equal_nets changed
  if {[dict exists $changed $net]} {
    return ""
  }
  set value [eco::value resynthesized $net]
  if {![info exists equal_nets($value)]} {
    return ""
  }
  set candidates [lsort -command by_preference $equal_nets($value)]
  foreach candidate $candidates {
    if {[eco::exact_equal resynthesized $net routed $candidate] eq "1"} {
      return $candidate
    }
  }
  return ""
}

# a port's own net feeds only its buffer, so the buffer's output is taken instead
proc by_preference {a b} {
  set a_port [info exists ::eco::routed::port($a)]
  set b_port [info exists ::eco::routed::port($b)]
  if {$a_port != $b_port} {
    return [expr {$a_port - $b_port}]
  }
  return [string compare $a $b]
}

# new cells and nets
set added {}
set touched {}
set copied [dict create]
proc new_net {} {
  global block touched
  set net [odb::dbNet_create $block eco_net_[incr ::net_count]]
  dict set touched [$net getName] 1
  return $net
}
set net_count 0
set cell_count 0

proc routed_net {name} {
  return $::eco::routed::net_object($name)
}

# the routed net that carries a resynthesized net: an equal one, or a copy of its driver's cone
proc copy_net {net} {
  global copied block db added touched
  if {[dict exists $copied $net]} {
    return [dict get $copied $net]
  }
  set equal [routed_equal $net]
  if {$equal ne ""} {
    set result [routed_net $equal]
    dict set copied $net $result
    return $result
  }
  if {[eco::source_key resynthesized $net] ne ""} {
    error "no routed net equals $net, which is not driven by a gate"
  }
  lassign $::eco::resynthesized::driver($net) inst pin
  set master $::eco::resynthesized::master($inst)
  set copy [odb::dbInst_create $block [$db findMaster $master] eco_[incr ::cell_count]]
  lappend added $copy
  set result [new_net]
  [$copy findITerm $pin] connect $result
  dict set copied $net $result
  lassign [eco::describe $master] inputs
  foreach {input input_net} $::eco::resynthesized::pins($inst) {
    if {$input in $inputs} {
      [$copy findITerm $input] connect [copy_net $input_net]
    }
  }
  return $result
}

# new registers as scan flip-flops, their outputs ahead of the cones that read them
foreach inst $new_registers {
  set master $::eco::resynthesized::master($inst)
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "$inst ($master) has no scan twin"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst]
  lappend added $flop
  set output [new_net]
  [$flop findITerm QN] connect $output
  dict set copied [dict get $::eco::resynthesized::pins($inst) QN] $output
}

# a load belongs to a module by its name, or, for a gate that repair rebuilt, by an input that a cell of
# the module drives
proc in_module {inst module} {
  if {[string match $module* $inst]} {
    return 1
  }
  if {[regexp {^u_} $inst]} {
    return 0
  }
  lassign [eco::describe $::eco::routed::master($inst)] inputs
  foreach {pin net} $::eco::routed::pins($inst) {
    if {$pin in $inputs && [info exists ::eco::routed::driver($net)] &&
        [string match $module* [lindex $::eco::routed::driver($net) 0]]} {
      return 1
    }
  }
  return 0
}

# routed cells in the fan-in of nets, which the new logic reads and so must not read it in turn
proc routed_fanin {nets} {
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net] || [eco::source_key routed $net] ne ""} {
      continue
    }
    dict set seen $net 1
    lassign $::eco::routed::driver($net) inst
    dict set cells $inst 1
    lassign [eco::describe $::eco::routed::master($inst)] inputs
    foreach {pin input_net} $::eco::routed::pins($inst) {
      if {$pin in $inputs} {
        lappend nets $input_net
      }
    }
  }
  return $cells
}

# substitutions: the new gate drives the loads of the old input in its own module, and an inverter the
# loads of the old input's complement there
set rewired {}
foreach substitution $substitutions {
  lassign $substitution new_name old_name inst
  set module [string range $inst 0 [string first . $inst]]
  set replacement [copy_net $new_name]
  set reads {}
  foreach net [dict values $copied] {
    set name [eco::plain [$net getName]]
    if {[info exists ::eco::routed::driver($name)]} {
      lappend reads $name
    }
  }
  set feeding [routed_fanin $reads]
  set old [routed_equal $old_name]
  if {$old eq ""} {
    error "no routed net equals $old_name"
  }
  set old_value $::eco::routed::value($old)
  set complement_value [expr {~$old_value & $::eco::mask}]
  set complements [expr {[info exists equal_nets($complement_value)] ? $equal_nets($complement_value) : {}}]
  set inverted ""
  foreach net [concat [list $old] $complements] {
    if {![info exists ::eco::routed::loads($net)]} {
      continue
    }
    foreach load $::eco::routed::loads($net) {
      lassign $load load_inst load_pin
      if {$load_pin eq "SI" || [dict exists $feeding $load_inst] || ![in_module $load_inst $module]} {
        continue
      }
      set iterm [$::eco::routed::object($load_inst) findITerm $load_pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      if {$net eq $old} {
        $iterm connect $replacement
      } else {
        if {$inverted eq ""} {
          set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_[incr cell_count]]
          lappend added $inverter
          set inverted [new_net]
          [$inverter findITerm A] connect $replacement
          [$inverter findITerm Y] connect $inverted
        }
        $iterm connect $inverted
      }
      lappend rewired $load_inst/$load_pin
    }
  }
}
puts "rewired pins: [llength $rewired]"

# changed register and macro inputs take a copy of their new cone
foreach endpoint $endpoints {
  lassign $endpoint inst pin net
  if {$inst in $new_registers} {
    set target [$block findInst $inst]
  } elseif {[info exists ::eco::routed::object($inst)]} {
    set target $::eco::routed::object($inst)
  } else {
    error "no routed cell $inst"
  }
  set iterm [$target findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect [copy_net [dict get $::eco::resynthesized::pins($inst) $pin]]
}

# unloaded gates of the old logic
set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [$driver isDoNotTouch]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|TIE)} $master] || [[$driver getMaster] isBlock]} {
      continue
    }
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
        lappend next [$input_net getName]
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  set candidates $next
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
  } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "removed gates: [llength $removed]"
foreach name $removed {
  puts "  removed: $name"
}

# the edited block against the resynthesized netlist at every register, clock gate and macro input and
# at every output, from the same values
# Two syntheses of one RTL may fill its don't-care states differently, so an input is held to the
# resynthesized netlist only where the base already equals it with the new registers at reset. Elsewhere
# the edit must leave the base's value, and the equivalence check judges the rest.
eco::read_block edited
eco::simulate edited
foreach inst $new_registers {
  set ::eco::resynthesized::fixed_held(source:$inst/QN) $::eco::mask
}
proc compare {name value held base edited} {
  upvar differing differing divergent divergent unjudged unjudged
  if {$base eq "" || $base == $held} {
    if {$edited != $value} {
      lappend differing $name
    }
  } elseif {$edited == $base} {
    incr divergent
  } else {
    incr unjudged
  }
}
set compared 0
set divergent 0
set unjudged 0
set differing {}
foreach inst [array names ::eco::resynthesized::master] {
  lassign [eco::describe $::eco::resynthesized::master($inst)] inputs outputs
  if {"source" ni [lmap {output description} $outputs {lindex $description 0}] || ![info exists ::eco::edited::pins($inst)]} {
    continue
  }
  foreach {pin net} $::eco::resynthesized::pins($inst) {
    if {$pin ni $inputs || $pin in {CLK SE SI} || ![dict exists $::eco::edited::pins($inst) $pin]} {
      continue
    }
    incr compared
    set base ""
    if {[info exists ::eco::routed::pins($inst)] && [dict exists $::eco::routed::pins($inst) $pin]} {
      set base [eco::value routed [dict get $::eco::routed::pins($inst) $pin]]
    }
    compare $inst/$pin [eco::value resynthesized $net] [eco::value resynthesized $net held] $base \
      [eco::value edited [dict get $::eco::edited::pins($inst) $pin]]
  }
}
foreach net [array names ::eco::resynthesized::port] {
  if {$::eco::resynthesized::port($net) eq "output" && ![string match scan_out* $net]} {
    incr compared
    compare $net [eco::value resynthesized $net] [eco::value resynthesized $net held] [eco::value routed $net] \
      [eco::value edited $net]
  }
}
puts "compared $compared inputs and outputs: [llength $differing] differ, $divergent kept where the base already differs, $unjudged changed there and left to the equivalence check"
foreach pin $differing {
  puts "  differs: $pin"
}
if {[llength $differing]} {
  error "the edited block differs from the resynthesized netlist at [llength $differing] inputs and outputs"
}

# places: each new cell at the mean of the placed cells that share its nets, repeated for cells that
# meet only new ones
proc neighbour_centre {inst} {
  set count 0
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "scan_en"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && ![[$neighbour getMaster] isBlock]} {
        lassign [$neighbour getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : ""}]
}
set unplaced $added
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
  set left {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "no place found for [llength $unplaced] new cells"
}

# clock, scan enable and scan chain of the new flip-flops
# Each takes the nearest leaf of the clk tree, and goes into a chain after the nearest flip-flop of the
# clk domain whose output feeds the next scan input, so that chain is one longer.
source [file join [file dirname [info script]] scan_chains.tcl]
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# the output net of the next flip-flop of a chain, or the net of the scan output, through buffers
proc next_scan_net {net} {
  set front [list $net]
  for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[llength [$net getBTerms]] && $depth} {
        return $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [[$inst findITerm QN] getNet]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

foreach name $new_registers {
  set flop [$block findInst $name]
  set leaf ""
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk [$inst getName]]} {
      continue
    }
    set far [distance $flop $inst]
    if {$best eq "" || $far < $best} {
      set best $far
      set leaf $inst
    }
  }
  [$flop findITerm CLK] connect [[$leaf findITerm Y] getNet]
  dict set touched [[[$leaf findITerm Y] getNet] getName] 1

  set previous ""
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk"} {
      continue
    }
    set next_scan_input ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next_scan_input $iterm
      }
    }
    if {$next_scan_input eq ""} {
      continue
    }
    set far [distance $flop $inst]
    if {$best eq "" || $far < $best} {
      set best $far
      set previous $inst
      set successor $next_scan_input
    }
  }
  set previous_output [[$previous findITerm QN] getNet]
  [$flop findITerm SI] connect $previous_output
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  foreach net [list $previous_output [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }

  # the chain's length, walked through buffers back to its scan input and on to its scan output
  set before 0
  set net [[$flop findITerm SI] getNet]
  while {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      incr before
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set chain [[lindex [$net getBTerms] 0] getName]
  set after 0
  set net [[$flop findITerm QN] getNet]
  while {![llength [$net getBTerms]]} {
    set net [next_scan_net $net]
    if {$net eq ""} {
      error "the chain from $chain ends without a scan output"
    }
    if {![llength [$net getBTerms]]} {
      incr after
    }
  }
  puts [format "%s: clock leaf %s, scan chain %s to %s after %s, %d flops now" $name [$leaf getName] $chain \
    [[lindex [$net getBTerms] 0] getName] [$previous getName] [expr {$before + 1 + $after}]]
}

# slew and load of the new nets, repaired with every base cell and net held
# A copied gate drives what its resynthesized twin drove before any repair, which was 18 loads on one
# INVx1 of the read-back, 24 ps over the slew limit at SS.
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $added {$inst getName}]]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets eco_net_*]
estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repair_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend added $inst
    incr repair_buffers
  }
}
puts "repair buffers: $repair_buffers"

# legal places for the new cells alone
set locked {}
set new_cells {}
foreach inst $added {
  dict set new_cells $inst 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# incremental routing of the nets that changed
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $::env(OUT)_congestion.rpt
filler_placement $fillers
global_connect
check_placement
detailed_route -output_drc $::env(OUT)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 \
  -droute_end_iter 40 -verbose 1
check_antennas -report_file $::env(OUT)_antennas.rpt

# timing on the routed wires, setup at SS and hold at FF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
read_sdc $::env(SDC)
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco_*]] -format end
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells eco_*]] -format end

set markers 0
if {[file exists $::env(OUT)_drc.rpt]} {
  set file [open $::env(OUT)_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
puts [format "eco summary: cells_added %d cells_removed %d substitution_points %d rewired_pins %d nets_rerouted %d router_markers %d" \
  [llength $added] [llength $removed] [llength $substitutions] [llength $rewired] $rerouted $markers]

save_stage
write_verilog $::env(OUT).v
