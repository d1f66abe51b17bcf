source flow/open.tcl
load_stage 4_pdn
set block [ord::get_db_block]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

if {$level eq "ulfh_lane"} {
  # PASS-THROUGH
  # dl_in and dl_out share heights on M6 over the macro band, on the tracks between the
  # power straps, so neighbouring lanes face each other across the channel.
  set band_low 1e9
  set band_high 0
  foreach inst [instances_of fakeram_256x128] {
    set box [$inst getBBox]
    set band_low [expr {min($band_low, [microns [$box yMin]])}]
    set band_high [expr {max($band_high, [microns [$box yMax]])}]
  }
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $passthrough_layer} {
          lappend blocked [list [expr {[microns [$box yMin]] - $passthrough_clearance}] [expr {[microns [$box yMax]] + $passthrough_clearance}]]
        }
      }
    }
  }
  set track_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $passthrough_layer]] getGridY]
  set tracks {}
  foreach y $track_grid {
    set y [microns $y]
    if {$y < $band_low || $y > $band_high} continue
    set free 1
    foreach range $blocked {
      if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  set bits [llength [ports_matching {dl_in*}]]
  set step [expr {double([llength $tracks]) / $bits}]
  set width [microns [[$block getDieArea] xMax]]
  for {set i 0} {$i < $bits} {incr i} {
    set y [lindex $tracks [expr {int($i * $step)}]]
    place_pin -pin_name dl_in\[$i\] -layer $passthrough_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name dl_out\[$i\] -layer $passthrough_layer -location [list $width $y] -force_to_die_boundary
  }

  # EDGES
  # IQ comes from the FFT below; all other ports face the top's strip in the north.
  set_io_pin_constraint -pin_names [ports_matching {iq_*}] -region bottom:*
  set_io_pin_constraint -pin_names [ports_matching {lp_* mw_* tm_* cfg_* st_* bist_* scan_* test_mode clk_core rst_*}] -region top:*
} else {
  # PASS-THROUGH
  # dl_west and dl_east stand at the heights of the outer lanes' dl pins.
  set width [microns [[$block getDieArea] xMax]]
  foreach {port pin} {dl_west dl_in dl_east dl_out} {
    foreach bterm [$block getBTerms] {
      if {![regexp "^$port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} continue
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "$pin\[$bit\]"} {
          set box [$iterm getBBox]
          set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
          set x [expr {$port eq "dl_west" ? 0 : $width}]
          place_pin -pin_name [$bterm getName] -layer $passthrough_layer -location [list $x $y] -force_to_die_boundary
        }
      }
    }
  }

  # SOUTH
  # An IQ port that feeds a lane pin stands right under it, its buffer in the rows between;
  # the rest stand under their lane.
  foreach bterm [$block getBTerms] {
    if {![string match iq* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ulfh_lane"} {
        set box [$iterm getBBox]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^iq(\d)_data\[0\]$} [$bterm getName] -> lane]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "ulfh_lane"} {
        set box [[$iterm getInst] getBBox]
        set region bottom:[microns [$box xMin]]-[microns [$box xMax]]
      }
    }
    set_io_pin_constraint -pin_names [ports_matching iq${lane}_*] -region $region
  }

  # NORTH
  # Each group of ports stands over the unit that serves it.
  foreach {patterns span} $north_regions {
    set_io_pin_constraint -pin_names [ports_matching $patterns] -region top:[join $span -]
  }
  set_io_pin_constraint -pin_names rst_core_n -region bottom:[join $reset_region -]
  set_io_pin_constraint -pin_names [ports_matching {clk_* rst_reg_n scan_* test_mode}] -region top:*
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# The pin placer keeps to the first pattern of a layer's tracks; at the top, the M5 pins
# move onto the nearest free track of their lane's column.
if {$level eq "ulfh_top"} {
  set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] $bpin $box]
        }
      }
    }
  }
  set taken [dict create]
  # Tracks under a supply strap that runs out to the core's edge stay free of pins.
  set die [$block getDieArea]
  set reach [expr {2 * [$layer getPitch]}]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        foreach {edge near} [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] {
          if {$near > 2 * [[ord::get_db_tech] getDbUnitsPerMicron]} continue
          foreach track $tracks {
            if {$track > [$box xMin] - $reach && $track < [$box xMax] + $reach} {
              dict set taken $edge,$track 1
            }
          }
        }
      }
    }
  }
  set moved 0
  foreach entry [lsort -integer -index 0 $boxes] {
    lassign $entry center bpin box
    set edge [expr {[$box yMin] == 0 ? "south" : "north"}]
    set best ""
    foreach track $tracks {
      if {[dict exists $taken $edge,$track]} continue
      if {$best eq "" || abs($track - $center) < abs($best - $center)} {
        set best $track
      }
      if {$track > $center + 200} break
    }
    dict set taken $edge,$best 1
    if {$best == $center} continue
    set shift [expr {$best - $center}]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
    incr moved
  }
  puts "PINS $moved M5 pins moved onto their column's tracks"
}

save_stage 5_pins
