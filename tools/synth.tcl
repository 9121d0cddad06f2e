lassign $argv top output constraints
if {$constraints eq ""} {
  error "usage: gatesyn tools/synth.tcl TOP OUTPUT_DIR SDC \[NAME=VALUE ..\]"
}
set parameters {}
set threads 4
foreach word [lrange $argv 3 end] {
  if {[regexp {^THREADS=(\d+)$} $word -> count]} {
    set threads $count
  } elseif {[regexp {^\w+=} $word]} {
    lappend parameters $word
  }
}
file mkdir $output
set_thread_count $threads

# slow-corner cells, RVT first, then the macros
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt slow-corner library, found: $found"
    }
    read_liberty $found
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# the kit's barred cells, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# registers pair by name with the RTL and keep its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, package first
set sources [list rtl/bwr_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set read_options [list -top $top]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}

# the partitions are hardened, so the top sees them as boxes
if {$top eq "bwr_top"} {
  lappend read_options -blackbox bwr_port
}
read_rtl {*}$read_options $sources

# the release rule keeps its border and its cells their path, so that the ECO finds them
if {$top eq "bwr_port"} {
  set_keep_hierarchy -in_place release_rule
}
link_design $top

# instantiated clock gates stay, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# the relaxed-ordering ECO reads the class and attribute of held entries and queue heads, but the base
# release rule doesn't, and without a keep they go with their head multiplexers
if {$top eq "bwr_port"} {
  foreach pattern {*entry_completion* *entry_relaxed* *head_completion* *head_relaxed*} {
    set registers [get_cells -hierarchical $pattern]
    if {![llength $registers]} {
      error "no register matches $pattern: the relaxed-ordering ECO needs it kept"
    }
    set_dont_touch $registers
  }
  foreach pattern {*control_write* *control_data*} {
    set nets [get_nets -hierarchical $pattern]
    if {![llength $nets]} {
      error "no net matches $pattern: the relaxed-ordering ECO needs the CONTROL write decode kept"
    }
    set_dont_touch $nets
  }
}

read_sdc -read_dir [file dirname $env(SIGNOFF_SDC_HELPER)] $constraints
synthesize -stages $output/stages -removed $output/removed.txt

report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $output/timing.txt
write_register_record $output/registers.tsv

# cell counts: logic cells leave out buffers and ties
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 registers 0 macros 0 clock_gates 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    if {[string match ICG* $master]} {
      dict incr counts clock_gates
    } elseif {[string match DFF* $master]} {
      dict incr counts registers
    }
    dict incr counts logic_cells
  }
}
set file [open $output/counts.txt w]
dict for {name value} $counts {
  puts $file "$name $value"
}
close $file

write_netlist -flat -paths $output/$top.v
