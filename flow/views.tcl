source flow/open.tcl
set timing_views 1
load_stage 8_place

# One corner a session: with several loaded, every view takes the slow clock-to-output.
# With timing_views set, the lane's SDC gives its clock port no driving cell.
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
