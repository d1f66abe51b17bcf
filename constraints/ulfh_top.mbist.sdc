source constraints/ulfh_top.func.sdc

# MBIST SELECT
# BIST_CTRL.bist_mode hands every macro to its March engine, in the top and in the lanes.
# The flop's only output is inverted, so QN low means bist_mode is 1.
set_case_analysis 0 [get_pins u_regs.u_bist.bist_mode*/QN]
