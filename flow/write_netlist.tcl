source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_DB) 3_place.sdc
write_verilog -remove_cells $::env(FLOW_REMOVE_CELLS) $::env(FLOW_VERILOG)
