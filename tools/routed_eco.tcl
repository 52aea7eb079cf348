# HOLD AND SETUP ROUND ON THE ROUTED LAYOUT
# Sourced after detailed routing (flow/routed.tcl) where ROUTED_ECO is 1, before fill.
# laypnr's repair_routed_timing repairs what still misses the flow's margins (ROUTED_HOLD_MARGIN and
# ROUTED_SETUP_MARGIN, which flow/backend.mk sets to HOLD_SLACK_MARGIN and SETUP_SLACK_MARGIN) on
# parasitics extracted from the wires, with the cut resistances that sign-off uses, places only what
# it adds or resizes, routes the touched nets and extracts again, and undoes a round that makes
# things worse. This is where hold is repaired (tools/repair.tcl), only at ends that miss.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_propagated_clock [all_clocks]
# Hold is repaired here alone, and with the hold delay cells that the flow keeps from every other step.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set cells_before [llength [get_cells *]]
set faults_before [check_wiring]
repair_routed_timing -rounds 3 -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_RCX_RULES)] -hold_args {-hold_missed_only}
set faults [check_wiring]
utl::info FLW 970 "Routed round: [expr {[llength [get_cells *]] - $cells_before}] cells added,\
  worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
  $faults wiring faults ($faults_before before)."
if {$faults > $faults_before} {
  utl::error FLW 971 "The routed round added wiring faults: $faults_before before, $faults after."
}
