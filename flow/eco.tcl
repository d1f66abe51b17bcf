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
# A level with room to spare may let setup repair spend more area on a gain, where the
# layout tool's hooks provide that.
if {[info exists repair_area_per_period]} {
  if {[info commands setup_area_per_period] eq ""} {
    error "repair_area_per_period is set, but the layout tool's hooks have no setup_area_per_period"
  }
  setup_area_per_period $repair_area_per_period
}
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
# Hold repair sees the scan enable's paths too; what follows reports mission-mode setup
# with them.
read_sdc constraints/$level.layout.sdc
# A level may ask more hold of its routed ends than of the earlier steps' estimates.
repair_timing -hold -hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]

# HOLD BUFFERS OFF SETUP-CRITICAL PATHS
# Hold repair before routing also pads ends that meet hold, and left up to four hold buffers
# (127 ps at SS) on the top's tim_* inputs with 35 to 50 ps of hold to spare at FF. On paths
# under hold_trim_setup at SS, a hold buffer comes off while every end behind it keeps
# hold_trim_floor at FF. A level without hold_trim_setup keeps its buffers.
# The buffer does not invert, so each edge at its output keeps its own slack and loses its
# own delay: what is left is the worse of the two edges after each has lost its delay.
proc hold_left {input output load} {
  set left {}
  foreach edge {rise fall} {
    set loss [expr {[get_property $load arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
    lappend left [expr {[get_property $output slack_min_$edge] - $loss}]
  }
  tcl::mathfunc::min {*}$left
}

set trimmed_nets {}
set trimmed {}
if {[info exists hold_trim_setup]} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -corner [lindex $corners 0] \
      -slack_max $hold_trim_setup -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[string match hold* $name] && [string match BUF* [get_property [$pin instance] ref_name]] \
          && [get_property $pin direction] eq "output" && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }

  set removed 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} continue

    # The buffer and its output wire are what the path loses, edge by edge.
    set hold [get_property $output slack_min]
    set left [hold_left $input $output $loads]
    if {$left < $hold_trim_floor} continue

    # The log names the end of the worst hold path through the buffer, so that sign-off's
    # figure there can be read against the estimate.
    set ends {}
    foreach path_end [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      lappend ends [get_full_name [$path_end pin]]
    }
    set nets [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
    lappend trimmed [list $name [[$inst getMaster] getName] [$inst getLocation] [get_full_name $loads]]
    remove_buffers [get_cells $name]
    lappend trimmed_nets {*}$nets
    incr removed
    puts [format "ECO %s off, %.1f ps of hold at FF left of %.1f, end %s" $name $left $hold [join $ends]]
  }
  puts "ECO $removed of [llength $candidates] hold buffers on paths under $hold_trim_setup ps taken off"
}

# An open counts as a thousand other markers, so that no round trades spacing for a net
# left unwired.
proc violations {report {open_weight 1}} {
  set count 0
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type: Open*" $line]} {
      incr count $open_weight
    } elseif {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Markers that a plain call of the router leaves stay where they are: the nets at them,
# and those of every pin within the clearance of them, lose their wires and are routed
# again from new guides.
proc violation_nets {report clearance} {
  set block [ord::get_db_block]
  set reach [expr {round($clearance * [$block getDbUnitsPerMicron])}]
  set nets [dict create]
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {[regexp {bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)} $line -> x0 y0 x1 y1]} {
      set dbu [$block getDbUnitsPerMicron]
      lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
        [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
  }
  close $file
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$outline xMax] < $x0 || [$outline xMin] > $x1 || [$outline yMax] < $y0 || [$outline yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} continue
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

# ROUTING OF THE CHANGES
# placed: name -> {master location} of every cell before the changes; extra: names of
# nets that lost a cell and so are routed anew too.
proc eco_route {placed extra label} {
  global block reports route_time_limit route_extra_calls route_clearance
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
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO$label [dict size $touched] nets routed anew"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
  # A round can leave more markers than it found. Where the layout tool's hooks keep and
  # restore the wiring, a round that does worse is taken back, and the next one reroutes
  # the pins around the markers in a wider circle.
  set best [violations $reports/eco_drc.rpt 1000]
  file copy -force $reports/eco_drc.rpt $reports/eco_drc.best.rpt
  set restore [expr {[info commands restore_wiring] ne ""}]
  if {$restore} {
    keep_wiring eco_best
  }
  for {set round 1} {$round <= $route_extra_calls && $best > 0} {incr round} {
    set clearance [expr {($round - 1) * $route_clearance}]
    set nets [violation_nets $reports/eco_drc.rpt $clearance]
    puts "ECO [violations $reports/eco_drc.rpt] violations left, [llength $nets] nets within $clearance um of them routed anew"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1
    if {[violations $reports/eco_drc.rpt 1000] < $best} {
      set best [violations $reports/eco_drc.rpt 1000]
      file copy -force $reports/eco_drc.rpt $reports/eco_drc.best.rpt
      if {$restore} {
        keep_wiring eco_best
      }
    } elseif {$restore} {
      puts "ECO [violations $reports/eco_drc.rpt] violations, back to the best round"
      restore_wiring eco_best
      file copy -force $reports/eco_drc.best.rpt $reports/eco_drc.rpt
    }
  }
  puts "ECO$label [violations $reports/eco_drc.rpt] violations left"
}

eco_route $placed $trimmed_nets ""

# HOLD FLOOR AFTER THE TRIM
# The trim judges each buffer from the routed paths through it, before its nets are
# joined and routed again. Once they are, every end behind a buffer taken off is timed
# again on extracted wires. Where an end reads under hold_trim_floor, with
# hold_trim_allowance kept for the difference between this extraction and sign-off's, one
# of the buffers taken off before it goes back where it stood, and its nets are routed
# again; the ends are then timed again, for up to three rounds. The extraction is taken
# back before routing goes on, as it drops the router's patches.
# Each trimmed buffer as {slack name master location load end}, worst first.
proc trimmed_ends {trimmed} {
  set ends {}
  foreach item $trimmed {
    lassign $item name master location load
    set pin [sta::find_pin $load]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: $load, behind $name, is gone"
    }
    set path_end [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      error "ECO: no hold path through $load, behind $name"
    }
    lappend ends [list [get_property $pin slack_min] $name $master $location $load [get_full_name [$path_end pin]]]
  }
  lsort -real -index 0 [lsort -index 1 $ends]
}

set put_back 0
for {set round 1} {$round <= 3 && [llength $trimmed]} {incr round} {
  if {[info commands restore_wiring] eq ""} {
    error "ECO: the hold floor after the trim needs the layout tool's wiring snapshots"
  }
  keep_wiring eco_trimmed
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set back {}
  set ends_back {}
  foreach item [trimmed_ends $trimmed] {
    lassign $item slack name master location load end
    if {$slack >= $hold_trim_floor + $hold_trim_allowance} {
      puts [format "ECO round %d: %s stays off, %.1f ps of hold at %s" $round $name $slack $end]
    } elseif {$end in $ends_back} {
      puts [format "ECO round %d: %s stays off for now, %.1f ps of hold at %s, which gets a buffer back" $round $name $slack $end]
    } else {
      puts [format "ECO round %d: %s back, %.1f ps of hold at %s" $round $name $slack $end]
      lappend back $item
      lappend ends_back $end
    }
  }
  restore_wiring eco_trimmed
  if {![llength $back]} {
    break
  }
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  global_route -start_incremental
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach item $back {
    lassign $item slack name master location load end
    insert_buffer -buffer_cell $master -load_pins [sta::find_pin $load] \
      -location [lmap value $location { expr {double($value) / $dbu} }] \
      -buffer_name hold_back_ -net_name hold_back_
  }
  eco_route $placed {} " PUT BACK"
  set back_names [lmap item $back { lindex $item 1 }]
  set kept {}
  foreach item $trimmed {
    if {[lindex $item 0] ni $back_names} {
      lappend kept $item
    }
  }
  set trimmed $kept
  incr put_back [llength $back]
}
puts "ECO $put_back of the hold buffers taken off put back"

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
report_scan_enable_hold ECO
if {[llength $trimmed]} {
  lassign [lindex [trimmed_ends $trimmed] 0] slack name master location load end
  puts [format "ECO worst end behind a hold buffer taken off: %.1f ps at %s (%s), floor %.1f" $slack $end $name $hold_trim_floor]
}
report_clock_skew > $reports/eco_skew.txt
report_clock_skew -hold >> $reports/eco_skew.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $reports/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
report_design_area
