source flow/open.tcl

set db [ord::get_db]
set step $::env(SCAN_STEP)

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
