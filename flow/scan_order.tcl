# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# COLUMN ORDER
# A chain takes a slice of the block from west to east and runs through it in an even
# number of columns, down the first and up the next, so that it starts and ends at the
# north edge next to its pins.
proc column_count {x0 x1 column} {
  set width [microns [expr {$x1 - $x0}]]
  return [expr {2 * max(1, round($width / (2 * $column)))}]
}

proc column_key {x y x0 x1 columns} {
  set width [expr {max(1, $x1 - $x0)}]
  set column [expr {min($columns - 1, int(double($x - $x0) * $columns / $width))}]
  return [list $column [expr {$column % 2 ? $y : -$y}]]
}

proc by_columns {keyed} {
  lsort -integer -index 0 [lsort -integer -index 1 $keyed]
}

proc order_by_columns {insts column} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [column_count $x0 $x1 $column]
  set keyed [lmap inst $insts { concat [column_key {*}[$inst getLocation] $x0 $x1 $columns] [list $inst] }]
  return [lmap entry [by_columns $keyed] { lindex $entry 2 }]
}

# CLOCK LEAF ORDER
# Links between flops of two clock leaves carry the leaves' skew, and with the 5% derates
# on the branches apart, nearly every such link took a hold buffer in release 1.0. The
# chain goes leaf by leaf, the leaves in column order of their centres. Inside a leaf,
# whose flops spread over some 10 um, each next flop is the nearest one left.
proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc nearest {from candidates} {
  set best [lindex $candidates 0]
  foreach inst $candidates {
    if {[distance $from $inst] < [distance $from $best]} {
      set best $inst
    }
  }
  return $best
}

proc order_by_leaves {insts column} {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set columns [column_count $x0 $x1 $column]
  set leaves [dict create]
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set x [expr {round([tcl::mathop::+ {*}[lmap inst $members { lindex [$inst getLocation] 0 }]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap inst $members { lindex [$inst getLocation] 1 }]] / double([llength $members]))}]
    lappend keyed [concat [column_key $x $y $x0 $x1 $columns] [list $members]]
  }
  set order {}
  foreach entry [by_columns $keyed] {
    set left [lindex $entry 2]
    if {![llength $order]} {
      set first [lindex [order_by_columns $left $column] 0]
    } else {
      set first [nearest [lindex $order end] $left]
    }
    lappend order $first
    set left [lsearch -all -inline -not -exact $left $first]
    while {[llength $left]} {
      set next [nearest [lindex $order end] $left]
      lappend order $next
      set left [lsearch -all -inline -not -exact $left $next]
    }
  }
  return $order
}

# CHAIN TRACE
# The flops of a stitched chain from scan_in to scan_out, through the buffers and
# inverters that repair put on its links.
proc chain_flops {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_out\[$port\]] getNet]
  set flops {}
  while {$net ne "NULL" && ![llength [lsearch -all -inline [lmap bterm [$net getBTerms] { $bterm getName }] scan_in*]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "chain $port: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $driver
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "chain $port: [$net getName] is driven by $master"
    }
  }
  return [lreverse $flops]
}

# A buffer, inverter or tie cell left driving nothing goes with its net, and so on up
# its input.
proc prune_net {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set input [expr {[$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# RESTITCH
# The chain's flops take their scan inputs anew in the given order, between the net that
# the scan_in port's buffers drive and the scan_out port's buffer.
proc restitch {port flops} {
  set block [ord::get_db_block]
  set input_port [$block findBTerm scan_in\[$port\]]
  set head [$input_port getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block scan_in\[$port\]]
    $input_port connect $head
  }
  set loads [$head getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set head [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set out [$block findBTerm scan_out\[$port\]]
  set tail $out
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }

  set old {}
  foreach pin [concat [lmap flop $flops { $flop findITerm SI }] [list $tail]] {
    if {[$pin getNet] ne "NULL"} {
      lappend old [[$pin getNet] getName]
      $pin disconnect
    }
  }

  set previous $head
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName].scan]
      [$flop findITerm QN] connect $previous
    }
  }
  $tail connect $previous
  foreach name [lsort -unique $old] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      prune_net $net
    }
  }
}
