# SCAN ENABLE, FOR THE LAYOUT'S HOLD REPAIR
# Read by the layout steps just before each hold repair, on top of the mission-mode
# constraints. Mission mode holds scan_en at 0, which would hide its paths from the
# repair; here it is free, and arrives with the tester's edge at the registers' mean
# clock arrival, so that hold is repaired on its way to every scan enable pin. It is
# given its earliest arrival alone, so that the layout times its hold and not its setup,
# which is signed off in shift mode with the tester's budget and period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
