# Logic of the resynthesized netlist against the routed database, by simulation of both from the same
# register, port and macro values. Nets of equal value are taken as equal, and the equivalence check
# afterwards proves the result.

namespace eval eco {
  variable words 32
  variable mask [expr {(1 << (64 * $words)) - 1}]
  variable function_count 0
}

# liberty function to a Tcl expression on the pins' values
proc eco::parse_function {text} {
  variable tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]} $text]
  variable position 0
  set result [eco::parse_or]
  if {$position != [llength $tokens]} {
    error "cannot read function '$text'"
  }
  return $result
}

proc eco::peek {} {
  variable tokens
  variable position
  return [lindex $tokens $position]
}

proc eco::take {} {
  variable tokens
  variable position
  set token [lindex $tokens $position]
  incr position
  return $token
}

proc eco::parse_or {} {
  set result [eco::parse_xor]
  while {[eco::peek] in {+ |}} {
    eco::take
    set result "($result | [eco::parse_xor])"
  }
  return $result
}

proc eco::parse_xor {} {
  set result [eco::parse_and]
  while {[eco::peek] eq "^"} {
    eco::take
    set result "($result ^ [eco::parse_and])"
  }
  return $result
}

proc eco::parse_and {} {
  set result [eco::parse_unary]
  while {1} {
    set token [eco::peek]
    if {$token in {* &}} {
      eco::take
    } elseif {$token eq "" || $token in {+ | ^ ) '}} {
      break
    }
    set result "($result & [eco::parse_unary])"
  }
  return $result
}

proc eco::parse_unary {} {
  set token [eco::take]
  if {$token eq "!"} {
    set result "(~[eco::parse_unary] & \$::eco::mask)"
  } elseif {$token eq "("} {
    set result [eco::parse_or]
    if {[eco::take] ne ")"} {
      error "unbalanced function"
    }
  } elseif {$token eq "0"} {
    set result 0
  } elseif {$token eq "1"} {
    set result "\$::eco::mask"
  } else {
    set result "\$$token"
  }
  while {[eco::peek] eq "'"} {
    eco::take
    set result "(~$result & \$::eco::mask)"
  }
  return $result
}

# each output pin of a master: comb (a proc on its inputs), or source (a register, latch, clock gate or
# macro output, whose value is drawn at random)
proc eco::describe {master_name} {
  variable described
  variable function_count
  if {[info exists described($master_name)]} {
    return $described($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  set cells [get_lib_cells -quiet */$master_name]
  set description {}
  foreach pin $outputs {
    set function ""
    if {[llength $cells]} {
      set port [[lindex $cells 0] find_liberty_port $pin]
      if {$port ne "NULL" && $port ne ""} {
        set function [$port function]
      }
    }
    set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]
    set used [lsort -unique $names]
    if {$function eq "" || [llength [lmap name $used {expr {$name in $inputs ? [continue] : $name}}]]} {
      lappend description $pin [list source]
      continue
    }
    set body [eco::parse_function $function]
    set name ::eco::function[incr function_count]
    proc $name $inputs "expr {$body}"
    lappend description $pin [list comb $name $inputs]
  }
  set described($master_name) [list $inputs $description]
  return $described($master_name)
}

# random value of a source, alike in both designs for the same key; some words lean to 0 or 1 so that
# wide conjunctions are also seen active
proc eco::random_value {key} {
  variable words
  set hash 14695981039346656037
  foreach code [scan $key [string repeat %c [string length $key]]] {
    set hash [expr {(($hash ^ $code) * 1099511628211) & 0xFFFFFFFFFFFFFFFF}]
  }
  set state [expr {$hash | 1}]
  set value 0
  for {set word 0} {$word < $words} {incr word} {
    set draws {}
    for {set draw 0} {$draw < 5} {incr draw} {
      set state [expr {$state ^ (($state << 13) & 0xFFFFFFFFFFFFFFFF)}]
      set state [expr {$state ^ ($state >> 7)}]
      set state [expr {$state ^ (($state << 17) & 0xFFFFFFFFFFFFFFFF)}]
      lappend draws $state
    }
    lassign $draws lean a b c d
    set lean [expr {$word < 8 ? 0 : $lean % 3}]
    if {$lean == 0} {
      set bits $a
    } elseif {$lean == 1} {
      set bits [expr {$a & $b & $c & $d}]
    } else {
      set bits [expr {$a | $b | $c | $d}]
    }
    set value [expr {$value | ($bits << (64 * $word))}]
  }
  return $value
}

# a design as arrays in namespace eco::<design>: master(inst), pins(inst) {pin net ..}, driver(net) {inst pin},
# loads(net) {{inst pin} ..}, port(net) direction
proc eco::index {design} {
  upvar #0 ::eco::${design}::master master ::eco::${design}::pins pins
  upvar #0 ::eco::${design}::driver driver ::eco::${design}::loads loads
  array unset driver
  array unset loads
  foreach inst [array names master] {
    lassign [eco::describe $master($inst)] inputs outputs
    foreach {pin net} $pins($inst) {
      if {[dict exists $outputs $pin]} {
        set driver($net) [list $inst $pin]
      } else {
        lappend loads($net) [list $inst $pin]
      }
    }
  }
}

proc eco::plain {name} {
  return [string map {\\ ""} [string trim $name]]
}

# the synthesized netlist, flat, with bus pins taken bit by bit
proc eco::read_netlist {design path} {
  namespace eval ::eco::$design {}
  upvar #0 ::eco::${design}::master master ::eco::${design}::pins pins ::eco::${design}::port port
  set file [open $path]
  set text [read $file]
  close $file
  foreach statement [split [string map [list ";\n" \x01] $text] \x01] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low name]} {
      if {$high eq ""} {
        set port($name) $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set port($name\[$bit\]) $direction
        }
      }
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell_master name body] ||
        $cell_master in {module wire input output}} {
      continue
    }
    set name [eco::plain $name]
    set connections {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set value [string trim $value]
      if {$value eq ""} {
        continue
      }
      if {[string index $value 0] eq "\{"} {
        set bits [lmap bit [split [string trim $value "{} "] ,] {eco::plain $bit}]
        set width [llength $bits]
        for {set index 0} {$index < $width} {incr index} {
          lappend connections "$pin\[[expr {$width - 1 - $index}]\]" [lindex $bits $index]
        }
      } else {
        lappend connections $pin [eco::plain $value]
      }
    }
    set master($name) $cell_master
    set pins($name) $connections
  }
  eco::index $design
}

# the database's block in the same form; fill, taps and other cells without signal pins are left out
proc eco::read_block {design} {
  namespace eval ::eco::$design {}
  upvar #0 ::eco::${design}::master master ::eco::${design}::pins pins ::eco::${design}::port port
  array unset master
  array unset pins
  array unset port
  array unset ::eco::${design}::object
  array unset ::eco::${design}::net_object
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set port([eco::plain [$bterm getName]]) [string tolower [$bterm getIoType]]
    }
  }
  foreach inst [$block getInsts] {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend connections [[$iterm getMTerm] getName] [eco::plain [$net getName]]
    }
    if {[llength $connections]} {
      set name [eco::plain [$inst getName]]
      set master($name) [[$inst getMaster] getName]
      set pins($name) $connections
      set ::eco::${design}::object($name) $inst
    }
  }
  foreach net [$block getNets] {
    set ::eco::${design}::net_object([eco::plain [$net getName]]) $net
  }
  eco::index $design
}

# value of a net; sources take the value given in fixed(key), else a random one
proc eco::value {design net {store value}} {
  upvar #0 ::eco::${design}::master master ::eco::${design}::pins pins ::eco::${design}::driver driver
  upvar #0 ::eco::${design}::$store value ::eco::${design}::port port ::eco::${design}::fixed_$store fixed
  if {[info exists value($net)]} {
    return $value($net)
  }
  set stack [list $net]
  set waiting {}
  while {[llength $stack]} {
    set current [lindex $stack end]
    if {[info exists value($current)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set key [eco::source_key $design $current]
    if {$key ne ""} {
      if {[info exists fixed($key)]} {
        set value($current) $fixed($key)
      } elseif {$key eq "port:scan_en"} {
        set value($current) 0
      } else {
        set value($current) [eco::random_value $key]
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    lassign $driver($current) inst pin
    lassign [eco::describe $master($inst)] inputs outputs
    lassign [dict get $outputs $pin] kind function
    set arguments {}
    set missing 0
    foreach input $inputs {
      if {![dict exists $pins($inst) $input]} {
        lappend arguments 0
        continue
      }
      set input_net [dict get $pins($inst) $input]
      if {[info exists value($input_net)]} {
        lappend arguments $value($input_net)
      } elseif {[dict exists $waiting $input_net]} {
        error "combinational loop through $input_net in $design"
      } else {
        lappend stack $input_net
        set missing 1
      }
    }
    if {$missing} {
      dict set waiting $current 1
    } else {
      set value($current) [$function {*}$arguments]
      dict unset waiting $current
      set stack [lrange $stack 0 end-1]
    }
  }
  return $value($net)
}

# the key under which a net is a source: a port, a register, clock gate or macro output, or an undriven net
proc eco::source_key {design net} {
  upvar #0 ::eco::${design}::master master ::eco::${design}::driver driver ::eco::${design}::port port
  if {[info exists port($net)] && $port($net) eq "input"} {
    return "port:$net"
  }
  if {![info exists driver($net)]} {
    return "undriven:$net"
  }
  lassign $driver($net) inst pin
  lassign [eco::describe $master($inst)] inputs outputs
  if {[lindex [dict get $outputs $pin] 0] eq "source"} {
    return "source:$inst/$pin"
  }
  return ""
}

proc eco::simulate {design} {
  upvar #0 ::eco::${design}::driver driver ::eco::${design}::value value ::eco::${design}::port port
  array unset value
  foreach net [concat [array names driver] [array names port]] {
    eco::value $design $net
  }
}

# the sources in the fan-in of nets
proc eco::support {design nets} {
  upvar #0 ::eco::${design}::master master ::eco::${design}::pins pins ::eco::${design}::driver driver
  set keys {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set key [eco::source_key $design $net]
    if {$key ne ""} {
      dict set keys $key 1
      continue
    }
    lassign $driver($net) inst pin
    lassign [eco::describe $master($inst)] inputs
    foreach input $inputs {
      if {[dict exists $pins($inst) $input]} {
        lappend nets [dict get $pins($inst) $input]
      }
    }
  }
  return [dict keys $keys]
}

# nets of both designs compared over every value of their common support (at most 16 sources), with
# the sources in hold fixed; returns 1 when equal, 0 when not, and "" when the support is too wide
proc eco::exact_equal {design net other_design other_net {hold {}}} {
  set keys [lsort -unique [concat [eco::support $design [list $net]] [eco::support $other_design [list $other_net]]]]
  set free [lmap key $keys {expr {[dict exists $hold $key] ? [continue] : $key}}]
  if {[llength $free] > 16} {
    return ""
  }
  set count [expr {1 << [llength $free]}]
  set all [expr {(1 << $count) - 1}]
  set saved_mask $::eco::mask
  set ::eco::mask $all
  set results {}
  foreach side [list [list $design $net] [list $other_design $other_net]] {
    lassign $side name target
    upvar #0 ::eco::${name}::exact value ::eco::${name}::fixed_exact fixed
    array unset value
    array unset fixed
    set index 0
    foreach key $free {
      set run [expr {1 << $index}]
      set pattern [expr {((1 << $run) - 1) << $run}]
      for {set length [expr {2 * $run}]} {$length < $count} {set length [expr {2 * $length}]} {
        set pattern [expr {$pattern | ($pattern << $length)}]
      }
      set fixed($key) $pattern
      incr index
    }
    dict for {key level} $hold {
      set fixed($key) [expr {$level ? $all : 0}]
    }
    lappend results [eco::value $name $target exact]
  }
  set ::eco::mask $saved_mask
  return [expr {[lindex $results 0] == [lindex $results 1]}]
}
