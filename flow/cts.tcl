source flow/open.tcl
source flow/scan_order.tcl
load_stage 8_place
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# MACRO CLOCK PINS
# The tree builder gives macros and blocks one tree of their own, whose arrival strays
# far from the registers'. Each macro clock pin comes off its net here and goes back on
# after the tree is built.
set hung_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    set registers {}
    foreach sink [[$iterm getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $sink
      }
    }
    if {![llength $registers]} continue
    # The pin must come back below the same driver, a clock gate or the clock port.
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
      }
    }
    if {$driver eq ""} {
      set driver [list port [[lindex [[$iterm getNet] getBTerms] 0] getName]]
    }
    lappend hung_pins [list $iterm $registers $driver]
    $iterm disconnect
  }
}
puts "CTS [llength $hung_pins] macro clock pins off the tree"

# CLOCK TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# MACRO CLOCK PINS, BACK ON
# A macro's clock comes macro_clock_lead ps ahead of the registers' mean, so that its
# 50 ps hold at the inputs is met without a chain of hold buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

set registers 0
set arrival_sum 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set arrival_sum [expr {$arrival_sum + [clock_arrival [$inst getName]/CLK]}]
  incr registers
}
set register_arrival [expr {$arrival_sum / $registers}]

# The nets of the tree below a driver, through the tree builder's buffers.
proc tree_below {driver} {
  set block [ord::get_db_block]
  lassign $driver inst_name pin_name
  if {$inst_name eq "port"} {
    set nets [list [[$block findBTerm $pin_name] getNet]]
  } else {
    set nets [list [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
  }
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found [$net getName]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match clkbuf_* [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc distance_to_net {iterm net} {
  set box [$iterm getBBox]
  set best 1e12
  foreach other [$net getITerms] {
    set other_box [$other getBBox]
    set best [expr {min($best, abs([$box xCenter] - [$other_box xCenter]) + abs([$box yCenter] - [$other_box yCenter]))}]
  }
  return $best
}

# Each macro gets a buffer of its own beside its clock pins, so that a tree net carries
# no more than a buffer's input for it.
set target [expr {$register_arrival - $macro_clock_lead - $macro_buffer_delay}]
# Pins of one macro on different drivers (the two clocks of a register file) stay apart.
set macro_pins [dict create]
set macro_drivers [dict create]
foreach pair $hung_pins {
  lassign $pair iterm registers driver
  set key [list [[$iterm getInst] getName] $driver]
  dict lappend macro_pins $key $iterm
  dict set macro_drivers $key $driver
}
set serial 0
dict for {macro iterms} $macro_pins {
  # Of the nets of the macro's own branch within reach, the one whose driver switches
  # nearest to the target is taken; with none in reach, the nearest net.
  set chosen ""
  set chosen_error 1e12
  set nearest ""
  set nearest_distance 1e12
  foreach name [tree_below [dict get $macro_drivers $macro]] {
    set net [$block findNet $name]
    set distance [microns [distance_to_net [lindex $iterms 0] $net]]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$distance > $macro_clock_reach} continue
    foreach driver_pin [$net getITerms] {
      if {![$driver_pin isOutputSignal]} continue
      set arrival [clock_arrival [[$driver_pin getInst] getName]/[[$driver_pin getMTerm] getName]]
      set error [expr {abs($arrival - $target)}]
      if {$error < $chosen_error} {
        set chosen $net
        set chosen_error $error
      }
    }
  }
  if {$chosen eq ""} {
    set chosen $nearest
  }
  if {$chosen eq ""} {
    puts "CTS no net of its own clock branch for [lindex $macro 0]"
    exit 1
  }
  set reach [distance_to_net [lindex $iterms 0] $chosen]
  set box [[lindex $iterms 0] getBBox]
  foreach iterm $iterms {
    $iterm connect $chosen
  }
  insert_buffer -buffer_cell $macro_clock_buffer -net [$chosen getName] \
    -load_pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
    -buffer_name clkmacro_$serial -net_name clkmacro_net_$serial
  incr serial
  puts [format "CTS %s (%s) on %s, %.1f um away" [lindex $macro 0] [join [lindex $macro 1] /] [$chosen getName] [microns $reach]]
}

# The hung pins lengthen their nets; far ones get a buffer of their own.
repair_clock_nets
estimate_parasitics -placement
foreach pair $hung_pins {
  set iterm [lindex $pair 0]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "CTS %s clock at %.1f ps, registers at %.1f ps" $name [clock_arrival $name] $register_arrival]
}

# SCAN ORDER
# Each chain keeps its flops and ends, and is stitched again leaf by leaf. Buffers that
# placement put on its links go with the old links.
if {[info exists scan_leaf_column]} {
  foreach chain $scan_chains {
    set port [lindex $chain 1]
    set flops [order_by_leaves [chain_flops $port] $scan_leaf_column]
    restitch $port $flops
    puts "CTS scan chain $port restitched by clock leaf, [llength $flops] flops"
  }
}

# PORT BUDGETS
# With the tree built, the SDC ties port delays to the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slacks TREE

# TIMING REPAIR
repair_design
repair_timing -setup -skip_last_gasp
# Hold repair sees the scan enable's paths too; what follows reports mission-mode setup
# with them.
read_sdc constraints/$level.layout.sdc
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $build/reports
report_corner_slacks CTS
report_scan_enable_hold CTS
report_clock_skew > $reports/9_cts_skew.txt
report_clock_skew -hold >> $reports/9_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/9_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $reports/9_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts_limits.txt
report_design_area

save_stage 9_cts
