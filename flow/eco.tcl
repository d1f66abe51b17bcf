source flow/open.tcl
set ::clock_tree_built 1
load_stage 11_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# ROUTED PARASITICS
foreach corner_name $corners {
  read_spef -corner $corner_name $build/11_route.spef
}
report_corner_slacks ECO_BEFORE

# REPAIR
# Only new and resized cells may move: the rest stay locked through legalisation, so
# that the routes of untouched nets stand.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]] \
      && [lindex [dict get $placed [$inst getName]] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new, resized or moved cell lose their wires and are routed anew.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets routed anew"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

proc violations {report} {
  set count 0
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Markers that a plain call of the router leaves stay where they are: the nets at them
# lose their wires and are routed again from new guides.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![string match "*srcs:*" $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $file
  dict values $nets
}
for {set round 1} {$round <= $route_extra_calls && [violations $reports/eco_drc.rpt] > 0} {incr round} {
  set nets [violation_nets $reports/eco_drc.rpt]
  puts "ECO [violations $reports/eco_drc.rpt] violations left, [llength $nets] nets at them routed anew"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
puts "ECO [violations $reports/eco_drc.rpt] violations left"

# FILL
filler_placement $fill_cells
global_connect
check_placement

# Database and DEF go out before extraction, which drops the router's patches.
save_stage final 1
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/final.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slacks ECO
report_clock_skew > $reports/eco_skew.txt
report_clock_skew -hold >> $reports/eco_skew.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $reports/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
report_design_area
