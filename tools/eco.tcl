# ECO ROUND ON THE ROUTED DESIGN
# Run by `make -f tools/tools.mk eco` in the flow's variant ECO_VARIANT. It loads the routed and
# filled database of the base variant (copied in as 6_0_eco_in.odb with its constraints), reads the
# layout's constraints with the tree built, and lets laypnr's repair_routed_timing repair
# setup and hold on parasitics extracted from the wires, place only what it adds or resizes, and
# route and extract again, undoing a round that makes things worse. The result is written as the
# variant's 6_1_fill.odb, from which the flow's own final report and GDS steps go on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source $::env(PRE_FINAL_REPORT_TCL)

set_propagated_clock [all_clocks]

proc report_slacks {when} {
  puts "ECO $when: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

# CUT RESISTANCES
# The technology LEF gives the cuts no resistance. Sign-off extracts with the platform's via
# resistances (V9 as V8), as flow/views.tcl does, so the round sees sign-off's hold and setup.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Where the flow repairs hold only where it is missed (tools/repair.tcl), so does the round.
set hold_args {}
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) == 1} {
  set hold_args {-hold_missed_only}
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set cells_before [llength [get_cells *]]

repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args $hold_args

report_slacks "after the rounds"
set faults [check_wiring]
puts "ECO wiring faults after the rounds: $faults"
puts "ECO cells: $cells_before before, [llength [get_cells *]] after"
if {$faults != 0} {
  error "ECO left $faults wiring faults"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
