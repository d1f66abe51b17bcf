source flow/open.tcl
load_stage 8_place
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the flops, which
# costs hold buffers at every macro input. Each macro clock pin comes off its net here and
# goes back on the leaf net of the nearest register that shared that net.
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
    lappend hung_pins [list $iterm $registers]
    $iterm disconnect
  }
}
puts "CTS [llength $hung_pins] macro clock pins off the tree"

# CLOCK TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

proc distance {iterm other} {
  set box [$iterm getBBox]
  set other_box [$other getBBox]
  expr {abs([$box xCenter] - [$other_box xCenter]) + abs([$box yCenter] - [$other_box yCenter])}
}

foreach pair $hung_pins {
  lassign $pair iterm registers
  set nearest [lindex $registers 0]
  foreach register $registers {
    if {[distance $iterm $register] < [distance $iterm $nearest]} {
      set nearest $register
    }
  }
  $iterm connect [$nearest getNet]
}

# The hung pins lengthen their leaf nets; far ones get a buffer of their own.
repair_clock_nets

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $build/reports
report_corner_slacks CTS
report_clock_skew > $reports/9_cts_skew.txt
report_clock_skew -hold >> $reports/9_cts_skew.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/9_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $reports/9_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts_limits.txt
report_design_area

save_stage 9_cts
