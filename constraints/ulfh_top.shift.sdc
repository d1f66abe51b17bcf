# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Scan shift: every clock gate is open, and the resets come straight from their ports.
# scan_en switches between load and capture on the tester's clocks, so it is timed as an
# input of both.
set_case_analysis 1 [get_ports test_mode]

source constraints/ulfh_top.common.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_reg [at_mean_arrival clk_reg]

# PORTS
# The tester's budget at 100 MHz: 4 ns of the 10 ns period outside the block. The
# register port, its reset and the register chain (30) are on clk_reg, all else on clk_core.
set tester_share 4000
set reg_side [get_ports {reg_req reg_we reg_addr* reg_wdata* rst_reg_n scan_in[36]}]
set core_side [delete_from_list [all_inputs -no_clocks] [concat $reg_side [get_ports test_mode]]]
set_input_delay {*}$outside -max $tester_share $core_side
set_input_delay {*}$outside -min 0 $core_side
set_input_delay {*}$outside_reg -max $tester_share $reg_side
set_input_delay {*}$outside_reg -min 0 $reg_side
# scan_en meets registers of both clocks. Its latest arrival counts from the core clock
# alone, which times its setup at every core register, the lanes' too, with the core
# clock's own tree, and at the register clock's registers under the crossings' bound below.
# A latest arrival on the register clock too would reach the core registers only under
# that bound, which ignores clock latency; a lane's timing model, whose arcs count from the
# lane's clock pin, credits those paths with the lane's own clock latency, which flat timing
# does not, and the core clock's launch already times each of them. Its earliest arrival
# is on both clocks, so that each clock's registers keep their own hold check, the
# crossings' hold being false below.
set_input_delay {*}$outside_reg -min 0 -add_delay [get_ports scan_en]
set reg_out [get_ports {reg_ack reg_rdata* scan_out[36]}]
set core_out [delete_from_list [all_outputs] $reg_out]
set_output_delay {*}$outside -max $tester_share $core_out
set_output_delay {*}$outside -min 0 $core_out
set_output_delay {*}$outside_reg -max $tester_share $reg_out
set_output_delay {*}$outside_reg -min 0 $reg_out

# CLOCK CROSSINGS
# Functional crossings stay bounded in shift, at the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
