# CLOCKS
create_clock -name clk_core -period 813.8 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST PINS
# Mission mode: no scan shift, clock gates follow their enables.
# scan_en is 0 whenever the block is not under a scan test: the tester or the chip's test
# controller drives it only during one, and in mission mode and in the memory test (whose
# constraints read these) it is a static pin, tied low. Its switching is timed in shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ulfh_lane.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PORTS FROM AND TO TOP REGISTERS
# Each of these ports has a register at both ends, so the budget splits the period
# between the lane's pin register and the top's: the top gets 450 ps of the 813.8.
set top_share 450
set from_top [get_ports {
  rst_n iq_data* iq_valid iq_first iq_stream* iq_symbol* iq_slot
  tm_slot_id* tm_prev_slot_id* mw_valid mw_bank mw_addr* mw_mask* mw_field* mw_clear mw_open*
  lp_grant cfg_enable cfg_width9 cfg_max_prb* st_sel* bist_mode bist_start scan_in*
}]
set to_top [get_ports {
  mw_credit mw_idle* lp_head_valid lp_head_class lp_head_done lp_head_len* lp_valid lp_data*
  lp_bytes* lp_last lp_start_prb* lp_stream* lp_symbol* lp_slot_id* lp_slice* lp_width9
  st_data* bist_done bist_fail* scan_out*
}]
set_input_delay {*}$outside -max $top_share $from_top
set_input_delay {*}$outside -min 0 $from_top
set_output_delay {*}$outside -max $top_share $to_top
set_output_delay {*}$outside -min 0 $to_top

# IQ READY
# iq_ready is its pin register gated by rst_async_n, which comes from the top's reset
# synchronizer. The top passes iq_ready straight to its 325 ps port, so the lane must
# deliver it by 345 ps before the edge, and the top delivers rst_async_n within 250 ps.
set_input_delay {*}$outside -max 250 [get_ports rst_async_n]
set_input_delay {*}$outside -min 0 [get_ports rst_async_n]
set_output_delay {*}$outside -max 345 [get_ports iq_ready]
set_output_delay {*}$outside -min 0 [get_ports iq_ready]

# DOWNLINK PASS-THROUGH
# dl_in and dl_out meet the top's 410 ps port budget or the neighbouring lane's pins
# across the channel, with no top register between.
set_input_delay {*}$outside -max 410 [get_ports dl_in*]
set_input_delay {*}$outside -min 0 [get_ports dl_in*]
set_output_delay {*}$outside -max 410 [get_ports dl_out*]
set_output_delay {*}$outside -min 0 [get_ports dl_out*]
