source flow/open.tcl
set ::clock_tree_built 1
load_stage 9_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# GLOBAL ROUTE
# An overflowing route ends the stage here: detailed routing on it only piles up violations.
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  puts "ROUTE global route overflows, see $reports/congestion.rpt: $message"
  exit 1
}
estimate_parasitics -global_routing
report_corner_slacks GROUTE

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
# A level with room to spare may let setup repair spend more area on a gain, where the
# layout tool's hooks provide that.
if {[info exists repair_area_per_period]} {
  if {[info commands setup_area_per_period] eq ""} {
    error "repair_area_per_period is set, but the layout tool's hooks have no setup_area_per_period"
  }
  setup_area_per_period $repair_area_per_period
}
repair_timing -setup -skip_last_gasp -setup_margin $route_setup_margin
# Hold repair sees the scan enable's paths too; what follows reports mission-mode setup
# with them.
read_sdc constraints/$level.layout.sdc
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks GROUTE_REPAIRED
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/groute_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $reports/groute_paths.txt
save_stage 10_groute

# A clock missed by far at global route is not routed in detail: that only spends hours.
if {[worst_slack -max] < -$route_setup_limit} {
  puts "ROUTE setup misses by [format %.1f [expr {-[worst_slack -max]}]] ps at global route; no detailed route"
  exit 1
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Fill and the last repairs follow in the ECO stage, on these parasitics.
save_stage 11_route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_route.spef
report_corner_slacks ROUTE
report_scan_enable_hold ROUTE
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $reports/route_paths.txt
