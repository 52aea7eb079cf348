source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
# The flow's constraints date from before the scan stitch. Read again, they bound the lockup latches.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set report $::env(FLOW_REPORT)

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}
set out [open $report w]
puts $out "cells $cells, cell area [format %.1f $cell_area] um2 (taps included)"
close $out
report_design_area >> $report

# SETUP, WORST AT THE SLOW CORNER
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# SRAM OUTPUT REGISTERS TO LANE INPUT REGISTERS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::db_to_sta_inst $inst]
  }
}
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set output_registers [get_cells -of_objects [get_fanout -from $read_pins -endpoints_only -levels 4]]
set output_clocks [get_pins -of_objects $output_registers -filter "name == CLK"]
report_checks -path_delay max -corner slow -from $output_clocks -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -from $output_clocks -fields {slew cap fanout} -digits 1 >> $report

# HOLD, BEFORE THE CLOCK TREE
report_worst_slack -min -digits 1 >> $report
