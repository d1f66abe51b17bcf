source flow/open.tcl
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS
# Asynchronous inputs have a bound and no input delay, so they are no gap here. Messages
# of the timer that come along in the report are no findings of the check.
with_output_to_variable report { check_setup -verbose }
set gaps {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {[string match "Warning: There are * input ports missing*" $line]} continue
  if {[string match "Warning:*" $line] || ([string match " *" $line] && $name ni $asynchronous_inputs)} {
    lappend gaps $line
  }
}
if {[llength $gaps]} {
  puts [join $gaps "\n"]
  puts "CHECK the constraints leave paths or ports untimed"
  incr faults
}

# MACROS
# Inside the core, upright, fixed and apart from each other.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK macro [$inst getName] lies outside the core"
    incr faults
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "CHECK macro [$inst getName] is turned [$inst getOrient]"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "CHECK macro [$inst getName] is not fixed"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "CHECK macro [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
}

# SUPPLY
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK $net: $message"
    incr faults
  }
}

puts "CHECK $faults faults"
if {$faults} {
  exit 1
}
