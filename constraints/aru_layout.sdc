# FUNCTIONAL MODE
# The flow copies this file into its own folder, so the functional file is found by an absolute path.
source $::env(FUNC_SDC)

# SCAN ENABLE
# The functional file holds scan_en at 0, and the repair would then neither build its tree nor fix hold at the
# SE pins. Here it is free, so one layout closes the functional mode and the shift paths together.
unset_case_analysis [get_ports scan_en]

# scan_en counts from the mean clk_core arrival, with the budgets of the shift mode.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_en switches only between shift and capture, at the shift clock, where sign-off checks its setup.
# At the functional periods its unbuffered fanout would lead the timing-driven placement, and a clk_fab
# edge can follow a clk_core edge by 29 ps. Hold stays checked at both corners.
set_false_path -setup -from [get_ports scan_en]

# SCAN INPUTS
# The functional file only bounds scan_in. Here each takes the shift budgets instead, so the repair fixes
# hold from the port to the first flop of its chain; setup is again left to the shift clock.
unset_path_exceptions -from [get_ports scan_in*]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
