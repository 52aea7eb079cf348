source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_routed.odb 6_0_eco_routed.sdc

# ROUTED TIMING ROUND
# The flow's own round after detailed routing, with its margins: hold only where it is missed.
# The release is already swapped to higher thresholds, and the final stage swaps again and fails
# below its own setup margin, so the round repairs setup to that margin.
set ::env(ROUTED_SETUP_MARGIN) [expr {max($::env(ROUTED_SETUP_MARGIN), $::env(VT_SWAP_SETUP_MARGIN))}]
report_checks -path_delay max -group_path_count 3 -format end
source $::env(FLOW_ECO_HOOK)

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO TIMED: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
