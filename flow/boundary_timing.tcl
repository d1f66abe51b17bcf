set view $::env(VIEW)
set corner $::env(CORNER)
set mode $::env(MODE)
set lane_run $::env(LANE_RUN)
set top_run $::env(TOP_RUN)
set out $::env(BOUNDARY_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc stop {reason} {
  global view mode corner
  puts "BOUNDARY $view $mode $corner FAIL $reason"
  exit 1
}

# INPUTS
# The top with the lane's timing model, or flat with the lanes' netlists and parasitics.
set top_netlist $top_run/layout/final.v
set top_spef $top_run/parasitics/$corner.spef
set sdc constraints/ulfh_top.$mode.sdc
set inputs [list $top_netlist $top_spef $sdc]
if {$view eq "model"} {
  set lane_lib $::env(LANE_LIB)
  lappend inputs $lane_lib
} else {
  set lane_netlist $lane_run/layout/final.v
  set lane_spef $lane_run/parasitics/$corner.spef
  lappend inputs $lane_netlist $lane_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# LIBRARIES
set macros {}
foreach level [expr {$view eq "model" ? {ulfh_top} : {ulfh_lane ulfh_top}}] {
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
if {$view eq "model"} {
  read_liberty $lane_lib
}

# NETLISTS AND PARASITICS
if {$view ne "model"} {
  read_verilog $lane_netlist
}
read_verilog $top_netlist
if {[catch {link_design ulfh_top -no_black_boxes} linked] || !$linked} {
  stop "the netlists do not link ($linked)"
}
set lanes [lsort [lmap cell [get_cells -filter "ref_name == ulfh_lane"] { get_full_name $cell }]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  stop "the top holds the lanes {$lanes}, not u_lane0 to u_lane3"
}
read_spef $top_spef
if {$view ne "model"} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]
if {$mode eq "mbist" && $view ne "model"} {
  set_case_analysis 0 [get_pins u_lane*/test_run*/QN]
}
# Port loads count only on nets read after the SDC.
read_spef $top_spef

# REFERENCES
# The port budgets count from a register picked by mean clock arrival, a top register
# with the model and a lane register when flat. Port paths are given without that
# register's latency, so both views compare.
set references {}
foreach name {outside outside_reg} {
  if {[info exists ::$name] && [dict exists [set ::$name] -reference_pin]} {
    set pin [dict get [set ::$name] -reference_pin]
    dict set references [dict get [set ::$name] -clock] [list \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

proc reference_latency {clock side} {
  global references
  if {$clock eq "NULL" || ![dict exists $references [get_name $clock]]} {
    return 0.0
  }
  lindex [dict get $references [get_name $clock]] [expr {$side eq "max" ? 1 : 0}]
}

proc lane_of {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return ""
}

# BOUNDARY PATHS
# One path an endpoint. A path that ends inside a lane is keyed by the lane pin it
# entered by, which is the model's endpoint; the arrival is then taken at that pin.
set boundary [get_pins -of_objects [get_cells $lanes]]
set file [open $out w]
puts $file [join {check key class slack edge arrival start end shift} \t]
set count 0
set unkeyed 0
foreach {check side capture} {setup max min hold min max} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 200000 -endpoint_path_count 1]
  foreach path $paths {
    set start [$path startpoint]
    set end [$path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set key $end_name
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set edge [$path end_transition]
    set lane [lane_of $end_name]
    if {$view ne "model" && $lane ne ""} {
      set key ""
      set points [$path points]
      for {set index [expr {[llength $points] - 1}]} {$index > 0} {incr index -1} {
        set pin [[lindex $points $index] pin]
        if {[lane_of [get_full_name [[lindex $points $index-1] pin]]] ne $lane} {
          set net [get_full_name [get_nets -of_objects $pin]]
          if {[llength [get_pins -quiet $net]]} {
            set key $net
            set arrival [sta::time_sta_ui [[lindex $points $index] arrival]]
            set edge [[lindex $points $index] edge]
          }
          break
        }
      }
      if {$key eq ""} {
        incr unkeyed
        set key "?$end_name"
      }
    }
    set start_lane [lane_of $start_name]
    set class [expr {$start_lane eq "" ? ([get_property $start is_port] ? "port" : "top") : "lane"}]
    append class - [expr {[lane_of $key] eq "" ? ([get_property $end is_port] ? "port" : "top") : "lane"}]

    # The credit for a clock path shared with the reference register goes too.
    set slack [sta::time_sta_ui [$path slack]]
    set shift 0.0
    if {[get_property $start is_port] || [get_property $end is_port]} {
      set credit [sta::time_sta_ui [$path crpr]]
      set shift [expr {$check eq "setup" ? -$credit : $credit}]
    }
    if {[get_property $start is_port]} {
      set launch [reference_latency [$path source_clk] $side]
      set arrival [expr {$arrival - $launch}]
      set shift [expr {$shift + ($check eq "setup" ? $launch : -$launch)}]
    }
    if {[get_property $end is_port]} {
      set required [reference_latency [$path target_clk] $capture]
      set shift [expr {$shift + ($check eq "setup" ? -$required : $required)}]
    }
    puts $file [join [list $check $key $class [format %.2f [expr {$slack + $shift}]] $edge [format %.2f $arrival] \
      $start_name $end_name [format %.2f $shift]] \t]
    incr count
  }
}
close $file

if {!$count} {
  stop "no path crosses a lane pin"
}
if {$unkeyed} {
  stop "$unkeyed paths into a lane with no lane pin found"
}
set names [join [lmap {clock values} $references { format "%s %s" $clock [lindex $values 2] }] ", "]
puts "BOUNDARY $view $mode $corner PASS $count paths, references $names"
