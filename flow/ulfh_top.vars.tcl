# SYNTHESIS
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
set block_masters {ulfh_lane}

# FLOORPLAN
set die_width 400.0
set die_height 250.0                 ;# the strip above the lanes did not route at 200
set core_margin 1.08
set macro_halo 1.0
set macro_pin_keepout 2.0             ;# um beside a memory's pin edge without rows
set macro_pin_m5_keepout 0.2         ;# um of M5 kept clear on each side of a memory's pin column
set lane_west 3.984                 ;# on an M5 track, leaves 8 um channels
set iq_buffer_band 2.7               ;# um of rows under the lanes for the IQ ports' buffers
set lane_pitch 100.0
set lane_pin_clearance 6.0         ;# um of the strip above the lanes kept free of cells
set channel_pin_clearance 10.0     ;# um at the top of the channels kept free of cells
set pending_pattern {u_ingress.*}    ;# the fakeregfile_128x64 of the pending queue; the rest are class queues
set queue_center 200.0              ;# the egress stands over lanes 1 and 2
set queue_pair_pitch 50.0
set queue_channel 14.0              ;# um between a pair's pin edges
set queue_top_gap 6.48              ;# um from the class queues to the north edge; 40 um doubled the violations at them
set strip_pin_rows 6.48             ;# rows between the strip's macros and the north edge
set ingress_macro_x 30.0
set ingress_macro_gap 12.0
set sequence_x 300.0                ;# the sequence memory's pair, east of the class queues
set sequence_channel 9.0
set tap_distance 25.0

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7                     ;# a rail reaches a strap of its own within 2.7 um, also beside the macros
set m5_offset 1.35
set macro_m5_pitch 2.16              ;# over the register files: a same-rail strap within 1.08 um
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.96
set m7_width 0.544
set m7_pitch 2.5                    ;# forty pairs a lane pitch
set m7_offset 4.404                  ;# the first VSS strap 1.5 um into each lane, so that each rail lands 36 times on its straps
set bump_pitch 50.0
set bump_pad 16.0                   ;# um, round; it joins the M9 straps of its own rail that it covers
set bump_strap_width 1.5
set bump_strap_pitch 5.0            ;# three straps of each rail under a 16 um bump
set m8_offset 1.0
set m9_offset 1.0
set grid_pin_layers {}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set passthrough_layer M6
set north_regions {
  {cp_* tim_*} {20 100}
  {up_*} {100 300}
  {reg_*} {345 395}
}
set reset_region {197 203}           ;# rst_core_n in the channel between the middle lanes, under its synchronizer

# SCAN
set scan_chains {{clk_core 16} {clk_core 17} {clk_core 18} {clk_core 19} {clk_core 20} {clk_core 21} {clk_core 22} {clk_core 23} {clk_core 24} {clk_core 25} {clk_core 26} {clk_core 27} {clk_core 28} {clk_core 29} {clk_core 30} {clk_core 31} {clk_core 32} {clk_core 33} {clk_core 34} {clk_core 35} {clk_reg 36}}   ;# clock and scan port of each chain, west to east
set scan_enable scan_en
set scan_enable_leaf_loads 40       ;# most scan enable pins on one leaf buffer of the scan enable tree
set scan_enable_fanout 8            ;# most buffers driven by one buffer of that tree above the leaves
set scan_enable_leaf_cell BUFx4f_ASAP7_75t_R
set scan_enable_cell BUFx12f_ASAP7_75t_R
set scan_max_flops 1119             ;# the lanes' longest chain, which sets the shift cycles of a pattern
set scan_column 3.0                 ;# um, width of the columns that a chain runs through in its slice
set scan_leaf_column 6.0            ;# um; once the tree is built, chains go leaf by leaf, the leaves in columns this wide

# PLACEMENT
set reset_generator_box {180 130 220 146}   ;# um, over the channel between the middle lanes
set place_density 0.38              ;# the rows over the middle lanes did not route at 0.55, and at 0.45 those above lane 2
set routing_layers M2-M7             ;# router wire on M1 crossed cells' pins over their V0 contacts
set clock_layers M4-M7

# CLOCK TREE
set macro_clock_pins {clk rclk wclk}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30.0
set clock_max_sink_slew 35.0        ;# sign-off allows 60 ps at TT, and the macro pins come on after the tree
set macro_clock_lead 40.0          ;# ps ahead of the registers' mean arrival at SS
set macro_clock_reach 30.0         ;# um from a macro's clock pins to the tree net it takes
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_buffer_delay 30.0        ;# ps at SS, the macro buffer's own delay
set hold_margin 0.0                 ;# sign-off keeps 8 ps of hold uncertainty; 5 ps more brought 11,500 hold buffers

# ROUTING
set route_setup_limit 40.0          ;# ps, 5 % of the period
set route_setup_margin 30.0         ;# detailed routes read up to 80 ps slower than the global ones
set route_time_limit 1200           ;# seconds; a route still short of clean then stops with its violations
set repair_area_per_period 20.0     ;# % of area one % of the period is worth in setup repair on global routes and in the ECO: at run 23 the ECO's repair stopped at +40.5 ps with 256 % of the cells' area free
set eco_setup_margin 70.0           ;# ps; release 1.3's +62.8 ps at sign-off and some in hand: at run 23 the 20 ps of before left 24 ends under it
set eco_hold_margin 10.0            ;# ps, in the ECO alone; release 1.3's +8.6 ps at sign-off and some in hand: at run 23 10 ends read under 10 ps
set hold_trim_setup 75.0            ;# ps at SS; paths under this give back hold buffers that FF hold does without: release 1.3's +62.8 ps with sign-off reading port paths up to 6 ps under the flow (run 23)
set hold_trim_floor 15.0            ;# ps of FF hold kept behind each buffer taken off; sign-off read up to 2 ps under the flow
set hold_trim_allowance 6.0         ;# ps more that an end behind a buffer taken off must read once routed: sign-off read up to 4.4 ps under the flow (run 27, in_subframe[3])
set route_extra_calls 5              ;# rounds that route the nets at the markers anew
set route_clearance 0.5             ;# um more in each round around a marker whose pins' nets are routed anew
set fill_cells {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# CHECKS
set asynchronous_inputs {rst_core_n rst_reg_n}   ;# bounded by set_max_delay, with no input delay
