# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST PINS
# Scan shift: every clock gate is open. scan_en switches between load and capture on the
# tester's clock, so it is timed as an input.
set_case_analysis 1 [get_ports test_mode]

source constraints/ulfh_lane.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PORTS
# The tester's budget at 100 MHz: 4 ns of the 10 ns period outside the top. The IQ, scan
# and daisy-chain ports run between the top's pins and the lane's with no register between,
# so they keep 1 ns more outside for the top's wires and buffers. The other ports meet a
# register of the top, and 4 ns outside covers that register's share.
set tester_share 4000
set top_share 1000
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports test_mode]]
set_input_delay {*}$outside -max $tester_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $tester_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_input_delay {*}$outside -max [expr {$tester_share + $top_share}] [get_ports -filter "direction == input" {iq_* scan_* dl_*}]
set_output_delay {*}$outside -max [expr {$tester_share + $top_share}] [get_ports -filter "direction == output" {iq_* scan_* dl_*}]
