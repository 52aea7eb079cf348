source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_DB) 3_place.sdc
write_def $::env(FLOW_DEF)
