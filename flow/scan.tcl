source flow/open.tcl
source flow/scan_order.tcl

set db [ord::get_db]
set step $::env(SCAN_STEP)

# The flops and other ends that a net reaches through some levels of logic, forward to
# data pins or back to outputs.
proc logic_cone {net direction levels} {
  set ends {}
  set front [list $net]
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {[llength [$net getBTerms]]} {
        lappend ends port
      }
      foreach term [$net getITerms] {
        if {($direction eq "back") != [$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
          lappend ends $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == ($direction eq "back") || [$other getNet] eq "NULL"} continue
          if {[[$other getNet] getSigType] ni {POWER GROUND}} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $ends]
}

# A synchronizer's first stage takes its data from a flop of another clock, through the
# inverters of a fanout tree too, and feeds one flop alone, its second stage.
proc first_stage {inst} {
  set clock [clock_root [$inst findITerm CLK]]
  set foreign 0
  foreach source [logic_cone [[$inst findITerm D] getNet] back 12] {
    if {$source ne "port" && [$source findITerm CLK] ne "NULL" && [clock_root [$source findITerm CLK]] ne $clock} {
      set foreign 1
    }
  }
  set output [$inst findITerm QN]
  if {!$foreign || [$output getNet] eq "NULL"} { return 0 }
  set sinks [logic_cone [$output getNet] forward 4]
  return [expr {[llength $sinks] == 1 && [lindex $sinks 0] ne "port" && [[lindex $sinks 0] findITerm CLK] ne "NULL"}]
}

# A tie cell or buffer left driving nothing goes with its net, and so on up its input.
proc remove_tie {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} return
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN PINS
# A scan port moves onto the north edge, to the free track of the vertical pin layer
# nearest x. Tracks within two pitches of another pin or of a supply strap that reaches
# the edge are taken. The pin keeps the size of the layer's other pins there.
proc move_edge_pin {name x} {
  global pin_layer_vertical
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
  set top [[$block getDieArea] yMax]
  set reach [expr {2 * [$layer getPitch]}]
  set taken {}
  set size {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} continue
    foreach other [$bterm getBPins] {
      foreach shape [$other getBoxes] {
        if {[$shape getTechLayer] eq $layer && [$shape yMax] == $top} {
          lappend taken [list [$shape xMin] [$shape xMax]]
          set size [list [microns [expr {[$shape xMax] - [$shape xMin]}]] [microns [expr {[$shape yMax] - [$shape yMin]}]]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $layer && $top - [$shape yMax] <= 2 * [$block getDbUnitsPerMicron]} {
          lappend taken [list [$shape xMin] [$shape xMax]]
        }
      }
    }
  }
  set best ""
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$best ne "" && abs($track - $x) >= abs($best - $x)} continue
    set free 1
    foreach span $taken {
      if {$track > [lindex $span 0] - $reach && $track < [lindex $span 1] + $reach} {
        set free 0
        break
      }
    }
    if {$free} {
      set best $track
    }
  }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [microns $best] [microns $top]] \
    -pin_size $size -force_to_die_boundary

  # The pin placer keeps to the first pattern of the layer's tracks, so the pin goes
  # back onto the track found here, of its lane's column.
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set shift [expr {$best - ([$box xMin] + [$box xMax]) / 2}]
  if {$shift != 0} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
  }
}

if {$step eq "swap"} {
  load_stage 2_floorplan
  set block [ord::get_db_block]

  # FLOP SWAP
  # Each DFFHQN becomes the SDFH of its size and threshold under the same name, with
  # SE on the scan enable. The first stages of synchronizers stay plain.
  set enable [port_net $scan_enable]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {[first_stage $inst]} {
      incr kept
      continue
    }
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach pin {CLK D QN} net $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "SCAN swapped $swapped flops, kept $kept synchronizer first stages"
  save_stage 3_scan
}

if {$step eq "stitch"} {
  load_stage 5_pins
  set block [ord::get_db_block]

  # FIRST PLACEMENT
  # Only to give the flops a place to order the chains by.
  set_routing_layers -signal $routing_layers
  global_placement -density $place_density -skip_io

  if {![info exists scan_column]} {
    # CHAIN ORDER
    # Flops go in a serpentine through horizontal bands from north to south, then each
    # clock's list is cut into its chains, so no chain mixes clocks.
    set band [expr {round($scan_band / [microns 1])}]
    set height [[$block getDieArea] yMax]
    set flops {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set row [expr {($height - $y) / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list [clock_root [$inst findITerm CLK]] $row $key $inst]
    }
    set flops [lsort -integer -index 2 $flops]
    set flops [lsort -integer -index 1 $flops]

    # STITCHING
    # SDFH has only QN, so the chains invert at every flop.
    set clocks [lsort -unique [lmap chain $scan_chains { lindex $chain 0 }]]
    foreach clock $clocks {
      set members [lmap flop $flops { if {[lindex $flop 0] ne $clock} continue; lindex $flop 3 }]
      set ports [lmap chain $scan_chains { if {[lindex $chain 0] ne $clock} continue; lindex $chain 1 }]
      set length [expr {([llength $members] + [llength $ports] - 1) / [llength $ports]}]
      foreach port $ports {
        set chain [lrange $members 0 [expr {$length - 1}]]
        set members [lrange $members $length end]
        set previous [port_net scan_in\[$port\]]
        foreach flop $chain {
          [$flop findITerm SI] connect $previous
          set previous [[$flop findITerm QN] getNet]
          if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName].scan]
            [$flop findITerm QN] connect $previous
          }
        }
        set out [$block findBTerm scan_out\[$port\]]
        set tie [$out getNet]
        $out disconnect
        $out connect $previous
        remove_tie $tie
        puts "SCAN chain $port on $clock: [llength $chain] flops"
      }
    }
  } else {
    # CHAIN SLICES
    # Each clock's flops are cut from west to east into its chains, the chains taking
    # their ports in the order listed, and each chain is ordered through its own slice.
    foreach clock [lsort -unique [lmap chain $scan_chains { lindex $chain 0 }]] {
      set members {}
      foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $clock} {
          lappend members [list [lindex [$inst getLocation] 0] $inst]
        }
      }
      set members [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
      set ports [lmap chain $scan_chains { if {[lindex $chain 0] ne $clock} continue; lindex $chain 1 }]
      set length [expr {([llength $members] + [llength $ports] - 1) / [llength $ports]}]
      foreach port $ports {
        set chain [order_by_columns [lrange $members 0 [expr {$length - 1}]] $scan_column]
        set members [lrange $members $length end]
        restitch $port $chain
        puts "SCAN chain $port on $clock: [llength $chain] flops"
        move_edge_pin scan_in\[$port\] [lindex [[lindex $chain 0] getLocation] 0]
        move_edge_pin scan_out\[$port\] [lindex [[lindex $chain end] getLocation] 0]
      }
    }
  }

  # Lane chains pass through the top: each lane's scan_out goes to its own top port.
  foreach lane [expr {[info exists block_masters] ? [instances_of ulfh_lane] : {}}] {
    set first [[$lane findITerm scan_in\[0\]] getNet]
    foreach bterm [$first getBTerms] {
      regexp {\[(\d+)\]} [$bterm getName] -> base
    }
    for {set k 0} {$k < 4} {incr k} {
      set out [$block findBTerm scan_out\[[expr {$base + $k}]\]]
      set tie [$out getNet]
      $out disconnect
      set net [odb::dbNet_create $block [$lane getName].scan_out\[$k\]]
      [$lane findITerm scan_out\[$k\]] connect $net
      $out connect $net
      remove_tie $tie
    }
  }

  save_stage 6_stitch
}
