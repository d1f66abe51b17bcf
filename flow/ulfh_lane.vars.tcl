# SYNTHESIS
set macro_masters {fakeram_256x128 fakeram7_64x28}

# FLOORPLAN
set die_width 92.016                ;# 1704 sites of 0.054 um
set core_margin 1.08                ;# four rows
set cell_utilization 0.54           ;# cells and taps over the core outside the macros
set macro_halo 1.0
set map_bank_pattern {*map*}        ;# the fakeram_256x128 of the map wrappers; the rest are staging
set macro_channel 9.0               ;# between the two macros of a pair, facing pins
set descriptor_gap 3.24              ;# rows between the descriptor macro and the north edge
set band_low_share 0.58             ;# of the height beside the macro band, given to the band below it
set tap_distance 25.0

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 1.35
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.96
set grid_pin_layers M6                ;# the top lands its M7 straps on these

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set passthrough_layer M6
set passthrough_clearance 0.4       ;# from a pass-through pin to the nearest strap edge

# SCAN
set scan_chains {{clk_core 0} {clk_core 1} {clk_core 2} {clk_core 3}}   ;# clock and scan port of each chain
set scan_enable scan_en
set scan_band 10.0                  ;# height of the serpentine bands that order the flops

# PLACEMENT
set place_density 0.66
set routing_layers M1-M6
set clock_layers M4-M6

# CHECKS
set asynchronous_inputs {}
