set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

set_thread_count 4

# libraries at the slow corner
set corner SS
set liberty_files {}
foreach vt {R L SL} {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  lappend liberty_files \
    $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
}
lappend liberty_files $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(BLOCK_LIBERTY)]} {
  lappend liberty_files {*}$::env(BLOCK_LIBERTY)
}
foreach file $liberty_files {
  read_liberty $file
}

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef \
  $platform/lef/fakeregfile_128x64.lef]
if {[info exists ::env(BLOCK_LEF)]} {
  lappend lef_files {*}$::env(BLOCK_LEF)
}

# the netlist is read by the first stage, later stages start from the last database
proc load_design {} {
  global lef_files level
  if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
  } else {
    foreach file $lef_files {
      read_lef $file
    }
    read_verilog $::env(NETLIST)
    link_design $level
  }
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc save_stage {} {
  report_design_area
  write_db $::env(OUT).odb
  write_def $::env(OUT).def
}

# synthesis and repair keep to these
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICGx*DC_*}
