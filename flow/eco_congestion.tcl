# ECO CONGESTION MAP
# The same map as the layout's global route writes (flow/congestion_map.tcl), from the ECO's
# incremental global route, for flow/congestion.py. The router writes no overflow report when
# nothing overflows, so an empty one stands for it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set overflow_report $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
if {![file exists $overflow_report]} {
  close [open $overflow_report w]
}

set out [open $::env(REPORTS_DIR)/6_0_eco_congestion_map.txt w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $out "overflow_report $overflow_report"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set blocked [lsort -unique [lmap obstruction [$master getObstructions] {[$obstruction getTechLayer] getName}]]
    puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked"
  } elseif {[string match u_egress.* [$inst getName]]} {
    puts $out "egress [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set cells {}
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      lappend cells "[$grid getCapacity $layer $column $row]/[$grid getUsage $layer $column $row]"
    }
    puts $out "row $name $row $cells"
  }
}
close $out
