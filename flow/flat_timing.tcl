set corner $::env(CORNER)
set mode $::env(MODE)
set lane_run $::env(LANE_RUN)
set top_run $::env(TOP_RUN)
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(BUILD_DIR)/$mode/$corner
file mkdir $reports

# A failure ends the session with its reason on a FLAT line.
proc stop {reason} {
  global mode corner
  puts "FLAT $mode $corner FAIL $reason"
  exit 1
}

proc ps {value} {
  format %.1f $value
}

# INPUTS
set lane_netlist $lane_run/layout/final.v
set top_netlist $top_run/layout/final.v
set lane_spef $lane_run/parasitics/$corner.spef
set top_spef $top_run/parasitics/$corner.spef
set sdc constraints/ulfh_top.$mode.sdc
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# LIBRARIES
# This corner alone, with the macros of both levels and no lane view.
set macros {}
foreach level {ulfh_lane ulfh_top} {
  source flow/$level.vars.tcl
  lappend macros {*}$macro_masters
}
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist
if {[catch {link_design ulfh_top -no_black_boxes} linked] || !$linked} {
  stop "the netlists do not link ($linked)"
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == ulfh_lane"] { get_full_name $cell }]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  stop "the top holds the lanes {$lanes}, not u_lane0 to u_lane3"
}

# PARASITICS
if {[catch {read_spef $top_spef} message]} {
  stop "read_spef $top_spef: $message"
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $lane_spef} message]} {
    stop "read_spef -path $lane $lane_spef: $message"
  }
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, as after the clock tree.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]

# Case values stop at registers, so the lanes' own bist_mode register is set here as the
# lane's MBIST constraints set it; the top's register feeds it the same value.
if {$mode eq "mbist"} {
  set_case_analysis 0 [get_pins u_lane*/test_run*/QN]
}

# The SDC sets port loads after the parasitics came in, and the timer counts such a load
# only on nets read afterwards, so the top's file is read again.
read_spef $top_spef

# ANNOTATION
# Drivers with no parasitics may be at most one in a thousand; on a full run they are the
# unloaded outputs of adders and the like.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $reports/parasitics.rpt w]
puts $annotation_file $annotation
close $annotation_file
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr unannotated $count
  }
}
set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output && is_hierarchical == false"]] \
  + [llength [all_inputs]]}]
set unannotated_limit [expr {$drivers / 1000}]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 1 > $reports/hold.rpt

# LANE CROSSINGS
# Paths through the lanes' pins, by where they start and end. A port's clock latency is that
# of the register that its budget counts from.
set references {}
foreach name {outside outside_reg} {
  if {[info exists ::$name] && [dict exists [set ::$name] -reference_pin]} {
    dict set references [dict get [set ::$name] -clock] [dict get [set ::$name] -reference_pin]
  }
}

proc side_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
    return $lane
  }
  return top
}

proc latency {pin clock side} {
  global references
  if {[get_property $pin is_port]} {
    if {$clock eq "NULL" || ![dict exists $references [get_name $clock]]} {
      return ""
    }
    set clock_pin [dict get $references [get_name $clock]]
  } else {
    set instance [get_property $pin instance]
    set clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock == true"]
    if {![llength $clock_pin]} {
      set clock_pin [get_pins -quiet -of_objects $instance -filter "direction == input && is_clock == true"]
    }
    if {![llength $clock_pin]} {
      return ""
    }
  }
  get_property [lindex $clock_pin 0] arrival_${side}_rise
}

proc kind {side} {
  expr {[string match u_lane* $side] ? "lane" : $side}
}

set boundary [get_pins -of_objects [get_cells $lanes]]
set crossing_file [open $reports/crossings.rpt w]
puts $crossing_file "Reference registers of the port budgets"
dict for {clock pin} $references {
  puts $crossing_file [format "  %-10s %s (latency %s to %s ps)" $clock [get_full_name $pin] \
    [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]]
}
puts $crossing_file "\nClock arrival at the lanes' clock pins"
foreach lane $lanes {
  set pin [get_pins $lane/clk_core]
  puts $crossing_file [format "  %-8s %s to %s ps" $lane [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]]
}
array set crossing_worst {setup 1e30 hold 1e30}
foreach {check side capture} {setup max min hold min max} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 5000 -endpoint_path_count 1]
  set rows {}
  foreach path $paths {
    set start [$path startpoint]
    set end [$path endpoint]
    set from [side_of $start]
    set to [side_of $end]
    set class "[kind $from]-[kind $to]"
    if {$from eq $to && [kind $from] eq "lane"} {
      set class lane-top-lane
    }
    set launch [latency $start [$path source_clk] $side]
    set arrival [expr {[get_property $end is_port] || [$path target_clk] eq "NULL" \
      ? [latency $end [$path target_clk] $capture] : [sta::time_sta_ui [$path target_clk_delay]]}]
    dict lappend rows $class [list [sta::time_sta_ui [$path slack]] $launch $arrival \
      [get_full_name $start] [get_full_name $end]]
  }
  if {![dict size $rows]} {
    stop "no $check path crosses a lane pin"
  }
  puts $crossing_file "\n[string toupper $check]"
  foreach class [lsort [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $class]]
    set failing 0
    foreach row $sorted {
      if {[lindex $row 0] < 0} {
        incr failing
      }
    }
    puts $crossing_file [format "\n%s: %d endpoints, %d failing" $class [llength $sorted] $failing]
    puts $crossing_file [format "  %8s %8s %8s %8s  %s" slack launch capture skew "start -> end (ps)"]
    foreach row [lrange $sorted 0 9] {
      lassign $row slack launch arrival from to
      set skew [expr {$launch eq "" || $arrival eq "" ? "" : [ps [expr {$arrival - $launch}]]}]
      puts $crossing_file [format "  %8s %8s %8s %8s  %s -> %s" [ps $slack] \
        [expr {$launch eq "" ? "-" : [ps $launch]}] [expr {$arrival eq "" ? "-" : [ps $arrival]}] \
        [expr {$skew eq "" ? "-" : $skew}] $from $to]
    }
    set crossing_worst($check) [expr {min($crossing_worst($check), [lindex $sorted 0 0])}]
  }
}
close $crossing_file

# VERDICT
# Setup is judged at SS and TT, hold at FF and SS; the other corners are reported only.
set faults {}
if {$corner in {SS TT} && $setup_wns < 0} {
  lappend faults setup
}
if {$corner in {FF SS} && $hold_wns < 0} {
  lappend faults hold
}
if {$unannotated > $unannotated_limit} {
  lappend faults "parasitics ($unannotated drivers unannotated, limit $unannotated_limit)"
}
set line [format "setup WNS %s TNS %s hold WNS %s TNS %s crossings setup %s hold %s unannotated drivers %d of %d" \
  [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] \
  [ps $crossing_worst(setup)] [ps $crossing_worst(hold)] $unannotated $drivers]
# In shift, scan_en is timed as an input; its worst hold, through the top's tree and the
# lanes', is given on its own.
if {$mode eq "shift"} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    stop "no hold path from scan_en"
  }
  append line [format " scan enable hold %s at %s" [ps [sta::time_sta_ui [[lindex $ends 0] slack]]] \
    [get_full_name [[lindex $ends 0] pin]]]
}
set summary [open $reports/summary.txt w]
puts $summary $line
close $summary
if {[llength $faults]} {
  stop "[join $faults {, }]: $line"
}
puts "FLAT $mode $corner PASS $line"
