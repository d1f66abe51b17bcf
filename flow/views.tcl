source flow/open.tcl
set timing_views 1
set ::clock_tree_built 1
read_db $build/final.odb

# PARASITICS
# Sign-off's extraction of this layout. The layout tool's own extraction made the lane's
# clock-to-output arcs 14 ps slower than flat timing on sign-off's, early and late alike.
set spef $::env(VIEWS_SPEF)
if {![file readable $spef]} {
  error "missing $spef"
}
read_spef $spef

# CONSTRAINTS
# With timing_views set, the lane's SDC gives its clock port no driving cell; the top's
# views read a copy of its SDC without set_driving_cell lines.
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/$level.func.sdc"}]
read_sdc $sdc
# scan_en switches in shift, so the model carries its arcs: it is freed here as the
# layout frees it for hold repair. The modes that hold it constant stop it at the pin.
read_sdc constraints/$level.layout.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# One corner a session: with several loaded, every view takes the slow clock-to-output.
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.raw.lef
}
