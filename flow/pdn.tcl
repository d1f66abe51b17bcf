source flow/open.tcl
load_stage 3_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
# Single M5 straps beside the lattice, each {net offset width}, the offset from the core edge.
if {[info exists m5_extra_straps]} {
  foreach strap $m5_extra_straps {
    lassign $strap net offset width
    add_pdn_stripe -grid core -layer M5 -nets $net -width $width -pitch $m5_pitch -offset $offset -number_of_straps 1
  }
}
# M6 keeps one pitch over the macro band too: the pass-through runs on the tracks between
# its straps, and the top lands its M7 on them.
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "ulfh_top"} {
  # M7 repeats on a pitch that divides the lane pitch, so it lands alike on every lane.
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
  # M8 and M9 interleave the two rails finely, so every bump covers several straps of its own.
  add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -pitch $bump_strap_pitch -offset $m8_offset -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $bump_strap_pitch -offset $m9_offset -extend_to_boundary
  # The stock vias between M6 and M7 and between M8 and M9 break the cut spacing rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The core's M5 and M6 stop where the rows do, above the lanes, and leave the lanes' north
  # pins a clear way into the strip.
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ulfh_lane \
    -halo [list $macro_halo $macro_halo $macro_halo $lane_pin_clearance]
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
}

# MEMORIES
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# Sign-off draws a register file's current from one point of its M4 supply pins, so the
# top gives its register files M5 straps of their own, closer than the core grid's.
if {[info exists macro_m5_pitch]} {
  add_pdn_stripe -grid memories -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
  add_pdn_connect -grid memories -layers {M5 M6}
}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 4_pdn
