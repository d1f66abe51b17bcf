source flow/open.tcl
load_stage 6_stitch
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG*}

# RESET GENERATOR
# The core reset's release fans out to the four lanes' iq_ready and to the U-plane port
# within one cycle; its generator stands over the middle of the lanes to keep both short.
if {[info exists reset_generator_box]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block reset_generator]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $reset_generator_box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region reset_generator]
  foreach inst [$block getInsts] {
    if {[string match u_reset.* [$inst getName]]} {
      $group addInst $inst
    }
  }
  # The gates between the generator and the lanes' rst_async_n pins join it, as synthesis
  # flattened them out of the generator.
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      lappend nets [[$inst findITerm rst_async_n] getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock] || [$inst getGroup] ne "NULL"} continue
      $group addInst $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  puts "PLACE [llength [$group getInsts]] reset generator cells held to $reset_generator_box"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -skip_io -skip_initial_place
save_stage 7_global 1

# The reset generator's region only guides global placement; legalisation and the later
# repairs treat its cells like any other.
if {[info exists reset_generator_box]} {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every port that switches meets a buffer first, so its load and drive stay the cell's;
# the IQ ports' buffers take the rows under their lanes.
buffer_ports

# The buffers of dl_west and dl_east keep their size. They stand in the 1.9 um of rows
# beside the outer lanes, where an upsized one does not fit: in run 13, repair made
# 24 of them BUFx6f and legalisation then moved each up to 16 um from its pin.
set pass_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^dl_(west|east)\[} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    lappend pass_buffers [[$iterm getInst] getName]
  }
}
if {[llength $pass_buffers]} {
  set_dont_touch [get_cells $pass_buffers]
}

# SCAN ENABLE
source flow/scan_enable.tcl
plan_scan_enable

# DESIGN RULES
# Case analysis holds scan_en and test_mode in mission mode, so their nets are buffered
# only when asked for.
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# Clocks are still ideal here, so this judges the logic and the floorplan, not the tree.
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $build/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1 > $reports/8_place_slack.txt
report_tns -digits 1 >> $reports/8_place_slack.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $reports/8_place_slack.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/8_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_place_limits.txt

# THRESHOLD MIX
# SLVT may make up at most a quarter of the cells.
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts "PLACE $cells cells: RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL] ([format %.1f [expr {100.0 * [dict get $flavours SL] / $cells}]]%)"

save_stage 8_place 1
write_verilog $build/8_place.v
