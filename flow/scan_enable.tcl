# SCAN ENABLE DISTRIBUTION
# scan_en reaches the SE pin of every scan flop (4,473 in a lane, over 33,000 on the die).
# It is planned here as a balanced tree rather than left to design-rule repair, which
# buffers it by load alone and gave it up to nine stages with leaves right at the port.
# The loads are cut in halves across the wider side of their box until each group holds
# at most scan_enable_leaf_loads pins; each group gets a leaf buffer at its centre. The
# leaves are grouped the same way, at most scan_enable_fanout to a buffer, level by
# level, until one root remains, and the port meets one buffer that drives the root.
# Every load thus sits the same number of stages from the port, so the delay from the
# port differs between loads by wire alone, and hold repair, which sees these paths in
# the layout's later steps, starts from an even tree.
#
# Uses: scan_enable (port), scan_enable_leaf_loads, scan_enable_fanout,
# scan_enable_leaf_cell, scan_enable_cell.

proc scan_enable_groups {items limit} {
  # items: {x y name} in microns. Returns a list of groups of items, each of at most
  # limit items, cut at the median across the wider side.
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $wide [lsort -index 2 $items]]
  set half [expr {[llength $sorted] / 2}]
  concat [scan_enable_groups [lrange $sorted 0 $half-1] $limit] \
         [scan_enable_groups [lrange $sorted $half end] $limit]
}

proc scan_enable_centre {items} {
  set n [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $n}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $n}]
  list [format %.3f $x] [format %.3f $y]
}

# The loads of a net as {x y pin-name}, at each load instance's centre.
proc scan_enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend loads [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                        "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  return $loads
}

proc scan_enable_pins {items} {
  set pins {}
  foreach item $items {
    lappend pins [sta::find_pin [lindex $item 2]]
  }
  return $pins
}

proc plan_scan_enable {} {
  global scan_enable scan_enable_leaf_loads scan_enable_fanout scan_enable_leaf_cell scan_enable_cell
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_enable]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "plan_scan_enable: $scan_enable already has a driver, [[$iterm getInst] getName]"
    }
  }
  set loads [scan_enable_loads $net]
  set total [llength $loads]
  set level 0
  set limit $scan_enable_leaf_loads
  set cell $scan_enable_leaf_cell
  set summary {}
  while {[llength $loads] > 1} {
    set groups [scan_enable_groups $loads $limit]
    set sizes [lmap group $groups { llength $group }]
    foreach group $groups {
      insert_buffer -buffer_cell $cell -load_pins [scan_enable_pins $group] \
        -location [scan_enable_centre $group] \
        -buffer_name scan_enable_l${level}_ -net_name scan_enable_l${level}_
    }
    lappend summary "level $level: [llength $groups] $cell, [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] loads"
    set loads [scan_enable_loads $net]
    incr level
    set limit $scan_enable_fanout
    set cell $scan_enable_cell
  }
  # The port's own buffer, beside the pin, drives the root.
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_at [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell $scan_enable_cell -net [$net getName] -location $pin_at \
    -buffer_name scan_enable_port_ -net_name scan_enable_port_
  # The tree stays as planned. Mission mode holds scan_en constant, and at the top setup
  # repair in placement took the tree for a chain of buffers and rebuilt it into paths of
  # three to twelve stages (run 23), so its buffers are kept from the repairs. Hold
  # repair may still add buffers on its nets.
  set tree {}
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      lappend tree [$inst getName]
    }
  }
  set_dont_touch [get_cells $tree]
  foreach line $summary {
    puts "PLACE scan enable $line"
  }
  puts "PLACE scan enable: $total loads, [expr {$level + 1}] stages from the port"
}
