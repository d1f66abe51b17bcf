set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.vars.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block [expr {[info exists block_masters] ? $block_masters : {}}] {
  read_lef $::env(BUILD_ROOT)/$block/$block.lef
}
read_def $::env(IMAGE_DEF)

# Rails and signal wires hide the cells, so those layers stay off.
set options {}
foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
# At this scale single cells vanish, so the placement density stands in for them.
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
