# The spliced DEF of a metal-only change back into the flow's database, for its final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_spliced.def

# CONGESTION
# A global route of the whole ECO netlist with the layout's settings gives the congestion map of the
# bank channel's slices (flow/eco_congestion.tcl); the routed wires stay as spliced.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source [file join [file dirname [info script]] eco_congestion.tcl]

# CLEAN-UP
# The router of the held session takes the held wires as special shapes and does not apply every
# spacing rule to them (corner spacing, end of line). One more detailed route on the whole database,
# with every wire regular, repairs what it left; it keeps wires that break no rule.
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO IMPORTED: [llength [[ord::get_db_block] getInsts]] cells"
