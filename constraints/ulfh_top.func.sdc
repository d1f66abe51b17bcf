# CLOCKS
create_clock -name clk_core -period 813.8 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Mission mode: no scan shift, clock gates follow their enables, resets come from their synchronizers.
# scan_en is 0 whenever the block is not under a scan test: the tester or the chip's test
# controller drives it only during one, and in mission mode and in the memory test (whose
# constraints read these) it is a static pin, tied low. Its switching is timed in shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ulfh_top.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_reg [at_mean_arrival clk_reg]

# IQ FROM THE FFT
set iq_in [get_ports {iq?_data* iq?_valid iq?_first iq?_stream* iq?_symbol* iq?_slot}]
set_input_delay {*}$outside -max 325 $iq_in
set_input_delay {*}$outside -min 0 $iq_in
set_output_delay {*}$outside -max 325 [get_ports iq?_ready]
set_output_delay {*}$outside -min 0 [get_ports iq?_ready]

# C-PLANE
set cp_in [get_ports {cp_tdata* cp_tkeep* cp_tvalid cp_tlast}]
set_input_delay {*}$outside -max 370 $cp_in
set_input_delay {*}$outside -min 0 $cp_in
set_output_delay {*}$outside -max 370 [get_ports cp_tready]
set_output_delay {*}$outside -min 0 [get_ports cp_tready]

# U-PLANE
set up_out [get_ports {up_tdata* up_tkeep* up_tvalid up_tlast}]
set_output_delay {*}$outside -max 370 $up_out
set_output_delay {*}$outside -min 0 $up_out
set_input_delay {*}$outside -max 370 [get_ports up_tready]
set_input_delay {*}$outside -min 0 [get_ports up_tready]

# DOWNLINK PASS-THROUGH
set_input_delay {*}$outside -max 410 [get_ports dl_west*]
set_input_delay {*}$outside -min 0 [get_ports dl_west*]
set_output_delay {*}$outside -max 410 [get_ports dl_east*]
set_output_delay {*}$outside -min 0 [get_ports dl_east*]

# SYMBOL TIMING
set tim_in [get_ports {tim_strobe tim_frame* tim_subframe* tim_slot* tim_symbol*}]
set_input_delay {*}$outside -max 440 $tim_in
set_input_delay {*}$outside -min 0 $tim_in

# REGISTER PORT
set reg_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside_reg -max 4000 $reg_in
set_input_delay {*}$outside_reg -min 0 $reg_in
set_output_delay {*}$outside_reg -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside_reg -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN PORTS
# Idle in mission mode. A quarter of the period outside, as the lanes' chain ends stand
# far from the pins on the north edge. Chain 30 is the register chain, on clk_reg.
set scan_reg [get_ports {scan_in[36] scan_out[36]}]
set scan_core_in [delete_from_list [get_ports scan_in*] $scan_reg]
set scan_core_out [delete_from_list [get_ports scan_out*] $scan_reg]
set_input_delay {*}$outside -max 200 $scan_core_in
set_input_delay {*}$outside -min 0 $scan_core_in
set_output_delay {*}$outside -max 200 $scan_core_out
set_output_delay {*}$outside -min 0 $scan_core_out
set_input_delay {*}$outside_reg -max 5000 [get_ports {scan_in[36]}]
set_input_delay {*}$outside_reg -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$outside_reg -max 5000 [get_ports {scan_out[36]}]
set_output_delay {*}$outside_reg -min 0 [get_ports {scan_out[36]}]

# RESETS
# Both resets assert asynchronously, and in mission mode reach only the set and clear
# pins of their synchronizers. One core period bounds the way there.
set resets [get_ports {rst_core_n rst_reg_n}]
set_max_delay -ignore_clock_latency 813.8 -from $resets -to [all_registers -async_pins]
# Assertion needs no hold check: the synchronizers release on their own clock.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Every crossing goes through a two-stage synchronizer or a handshake that holds its
# data; one core period bounds the settling in either direction.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
