# Hold from the scan enable at FF under a level's hand-off constraints for shift: the
# routed database, sign-off's FF parasitics, and for the top the lane's FF view. One
# line, "SCAN_ENABLE LEVEL handoff FF hold SLACK at END", or a FAIL line with the reason.
source flow/open.tcl
set ::clock_tree_built 1
set sdc $::env(SCAN_ENABLE_SDC)
set spef $::env(SIGNOFF_RUN)/parasitics/FF.spef

proc stop {reason} {
  global level
  puts "SCAN_ENABLE $level handoff FF FAIL $reason"
  exit 1
}

foreach file [list $build/final.odb $spef $sdc] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}
read_db $build/final.odb
if {[catch {read_spef $spef} message]} {
  stop "read_spef $spef: $message"
}
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]
# The SDC sets port loads after the parasitics came in; the timer counts them on nets read
# afterwards.
read_spef $spef

set ends [find_timing_paths -from [get_ports $scan_enable] -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} {
  stop "no hold path from $scan_enable"
}
set end [lindex $ends 0]
puts [format "SCAN_ENABLE %s handoff FF hold %.1f at %s" $level [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
