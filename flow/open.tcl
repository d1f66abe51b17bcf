set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.vars.tcl

# LIBRARIES
# The slow corner unless a step asks for another; the clock tree and routing steps load
# the slow and the fast one together. The block views of a lower level come from its own
# build folder, one file a corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
  foreach vt {R L SL} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # The oldest release of each group, as sign-off reads; FF's SIMPLE RVT has a later one
      # that lacks some arcs.
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
  }
  foreach block [expr {[info exists block_masters] ? $block_masters : {}}] {
    read_liberty {*}$scene $::env(BUILD_ROOT)/$block/${block}_$corner_name.lib
  }
}

# Procedures that only the layout tool in use can provide, given by tools/.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc load_stage {name} {
  global build level
  read_db $build/$name.odb
  read_sdc constraints/$level.func.sdc
  source $::platform/setRC.tcl
}

proc save_stage {name {def 0}} {
  global build
  write_db $build/$name.odb
  if {$def} {
    write_def $build/$name.def
  }
}

# Instances of one master, in order of name.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Setup and hold, worst and total, at each loaded corner, as one line a corner.
proc report_corner_slacks {label} {
  global corners build
  set lines {}
  foreach corner_name $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    lappend lines [format "%s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $label $corner_name \
      [worst_slack -max {*}$scene] [total_negative_slack -max {*}$scene] \
      [worst_slack -min {*}$scene] [total_negative_slack -min {*}$scene]]
  }
  puts [join $lines \n]
  file mkdir $build/reports
  set out [open $build/reports/[string tolower $label]_corners.txt w]
  puts $out [join $lines \n]
  close $out
}

# Hold from the scan enable at each loaded corner, where its constraints are read.
proc report_scan_enable_hold {label} {
  global corners scan_enable
  foreach corner_name $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    set ends [find_timing_paths -from [get_ports $scan_enable] -path_delay min {*}$scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "report_scan_enable_hold: no hold path from $scan_enable at $corner_name"
    }
    set end [lindex $ends 0]
    puts [format "%s %s scan enable hold %.1f at %s" $label $corner_name [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}
