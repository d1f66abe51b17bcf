source flow/open.tcl
set timing_views 1
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# One corner a session: with several loaded, every view takes the slow clock-to-output.
# With timing_views set, the lane's SDC gives its clock port no driving cell.
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.raw.lef
}
