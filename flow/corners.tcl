# fast corner beside the slow one
# Setup is judged at SS and hold at FF. The register files have a typical view only, which serves both.
# A hardened block's fast view stands in BLOCK_LIBERTY_FAST, in the order of BLOCK_LIBERTY.
set slow_files $liberty_files
set fast_files {}
foreach file $liberty_files {
  if {[string match *fakeregfile* $file]} {
    lappend fast_files $file
    continue
  }
  set fast_file [string map {_SS_ _FF_} $file]
  if {[info exists ::env(BLOCK_LIBERTY)] && $file in $::env(BLOCK_LIBERTY)} {
    if {![info exists ::env(BLOCK_LIBERTY_FAST)]} {
      error "no fast timing view for $file in BLOCK_LIBERTY_FAST"
    }
    set fast_file [lindex $::env(BLOCK_LIBERTY_FAST) [lsearch -exact $::env(BLOCK_LIBERTY) $file]]
  }
  read_liberty $fast_file
  lappend fast_files $fast_file
}
define_scene fast -liberty $fast_files
define_scene slow -liberty $slow_files

# SRAM clock pins against the mean arrival at the registers, at each corner
proc report_sram_clock_lead {{channel stdout}} {
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {rclk wclk} {
        lappend macro_pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
  foreach scene {slow fast} {
    set mean [mean_clock_arrival clk $scene]
    set leads {}
    foreach pin $macro_pins {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend leads [expr {$mean - ($early + $late) / 2}]
      }
    }
    set leads [lsort -real $leads]
    puts $channel [format "sram_clock_lead %s mean_register_arrival_ps %.1f lead_ps %.1f to %.1f over %d pins" \
      $scene $mean [lindex $leads 0] [lindex $leads end] [llength $leads]]
  }
}
