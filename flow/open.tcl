set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.vars.tcl

# LIBRARIES
# The slow corner unless a step asks for another; the block views of a lower level come
# from its own build folder.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block [expr {[info exists block_masters] ? $block_masters : {}}] {
  read_liberty $::env(BUILD_ROOT)/$block/${block}_$corner.lib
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
