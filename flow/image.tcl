set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef] {
  read_lef $platform/lef/$file
}
if {[info exists ::env(BLOCK_LEF)]} {
  foreach file $::env(BLOCK_LEF) {
    read_lef $file
  }
}
read_def $::env(DEF)

# small picture: cells, macros and the west and east pins, without rows and supply straps
set options {}
foreach {control value} {Rows/* false Tracks/* false Instances/Physical/* false Layers/M1 false Layers/M2 false
                         Layers/M3 false Layers/M5 false Layers/M6 false
                         Layers/M7 false Layers/M8 false Layers/M9 false} {
  lappend options [list $control $value]
}
save_image -resolution $::env(RESOLUTION) {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(IMAGE)
