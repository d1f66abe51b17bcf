source constraints/ulfh_lane.func.sdc

# MBIST SELECT
# The lane's pin register of bist_mode hands every macro to its March engine.
# The flop's only output is inverted, so QN low means bist_mode is 1.
set_case_analysis 0 [get_pins test_run*/QN]
