# SYNTHESIS
set macro_masters {fakeram_256x128 fakeram7_64x28}

# FLOORPLAN
set die_width 92.016                ;# 1704 sites of 0.054 um
set die_height 123.12               ;# 456 rows; 53.8% utilization on the netlist at RTL freeze
set core_margin 1.08                ;# four rows
set cell_utilization 0.54           ;# the outline's target, cells and taps over the core outside the macros
set macro_halo 1.0
set map_bank_pattern {*map*}        ;# the fakeram_256x128 of the map wrappers; the rest are staging
set macro_channel 9.0               ;# between the two macros of a pair, facing pins
set descriptor_gap 3.24              ;# rows between the descriptor macro and the north edge
set band_low_share 0.58             ;# of the height beside the macro band, given to the band below it
set tap_distance 25.0

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7                     ;# half the M6 pitch: the rails reach a strap within 1.35 um
set m5_offset 1.35
# Sign-off draws the descriptor macro's current from the middle of its M4 pins. Wide
# straps over it, one of each rail next to that middle and full height so that they reach
# the M6 straps above and below the macro too, spread that current. The pair at the west
# edge serves the pass-through input buffers, which the lattice feeds from one side.
set m5_extra_straps {
  {VDD 42.50 0.504} {VSS 43.87 0.504} {VSS 44.84 0.12} {VDD 45.37 0.6} {VSS 46.57 0.504}
  {VDD 0.20 0.12} {VSS 0.70 0.12}
}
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
set scan_enable_leaf_loads 40       ;# most scan enable pins on one leaf buffer of the scan enable tree
set scan_enable_fanout 8            ;# most buffers driven by one buffer of that tree above the leaves
set scan_enable_leaf_cell BUFx4f_ASAP7_75t_R
set scan_enable_cell BUFx12f_ASAP7_75t_R
set scan_band 10.0                  ;# height of the serpentine bands that order the flops
set scan_leaf_column 6.0            ;# um; once the tree is built, chains go leaf by leaf, the leaves in columns this wide

# PLACEMENT
set place_density 0.66
set routing_layers M1-M6
set clock_layers M4-M6

# CLOCK TREE
set macro_clock_pins {clk rclk wclk}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30.0
set clock_max_sink_slew 35.0        ;# sign-off allows 60 ps at TT, and the macro pins come on after the tree
set macro_clock_lead 15.0          ;# ps ahead of the registers' mean arrival at SS
set macro_clock_reach 30.0         ;# um from a macro's clock pins to the tree net it takes
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_buffer_delay 30.0        ;# ps at SS, the macro buffer's own delay
set hold_margin 15.0                ;# sign-off reads hold inside a block a few ps worse than alone
set eco_hold_margin 19.0            ;# ps, in the ECO alone, on routed wires: keeps release 1.3's +16.2 ps at sign-off, where port paths read up to 2 ps under the flow; 18.5 ps from the clock tree on put 16 ps of hold buffers on dl_in paths and cost the top 25 ps of setup (run 23)

# ROUTING
set route_setup_limit 40.0          ;# ps, 5 % of the period
set route_setup_margin 30.0         ;# detailed routes read up to 80 ps slower than the global ones
set route_time_limit 1200           ;# seconds; a route still short of clean then stops with its violations
set eco_setup_margin 20.0           ;# ps; the flow's extraction reads up to 30 ps under sign-off's
set route_extra_calls 3              ;# rounds that route the nets at the markers anew
set route_clearance 0.5             ;# um more in each round around a marker whose pins' nets are routed anew
set fill_cells {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# CHECKS
set asynchronous_inputs {}
