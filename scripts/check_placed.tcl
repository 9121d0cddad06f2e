source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(DB)
set faults {}

# constraints that match nothing
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend faults "constraint: $line"
  }
}

# unconstrained or unclocked endpoints, ports without a budget, loops; an asynchronous input and what it
# reaches pass only where a set_max_delay bounds them
proc bounded {args} {
  with_output_to_variable report { report_checks {*}$args -format end }
  regexp {max_delay} $report
}
foreach check {-unconstrained_endpoints -no_input_delay -no_clock -no_output_delay -loops} {
  with_output_to_variable setup_log { check_setup -verbose $check }
  set listed {}
  foreach line [split $setup_log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $name
    }
  }
  if {$setup_log eq ""} {
    continue
  }
  if {$check eq "-no_input_delay" && [llength $listed] <= 20} {
    set listed [lmap port $listed { expr {[bounded -from [get_ports $port]] ? [continue] : $port} }]
  } elseif {$check eq "-unconstrained_endpoints" && [llength $listed] <= 20} {
    set listed [lmap pin $listed { expr {[bounded -to [get_pins $pin]] ? [continue] : $pin} }]
  } else {
    lappend faults "timing $check: [lindex [split [string trim $setup_log] \n] 0]"
    continue
  }
  foreach name $listed {
    lappend faults "timing $check: $name"
  }
}

# macros placed, inside the core, on the grid, unrotated and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$inst isPlaced]} {
    lappend faults "macro $name: not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name: orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name: origin off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "macros $name_a and $name_b overlap"
    }
  }
}

# every supply pin joined to a supply net that has wires
set unjoined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unjoined
      if {$unjoined <= 10} {
        lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unjoined > 10} {
  lappend faults "supply: [expr {$unjoined - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
    lappend faults "supply: net [$net getName] has no wires"
  }
}

puts "checked [llength $macros] macros and [llength [$block getInsts]] instances"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "FAIL $fault"
  }
  if {[llength $faults] > 50} {
    puts "FAIL and [expr {[llength $faults] - 50}] more"
  }
  exit 1
}
puts "PASS placed design: constraints, endpoints, macros and supplies"
