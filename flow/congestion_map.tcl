set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# ROUTER OVERFLOW
# The router ends its own rounds while some gcell edges are over the adjusted capacity, as long as
# real tracks are free there. Each empty incremental pass reroutes the nets around those edges and
# reports what still overflows. The router writes no report when nothing does.
set overflow_report $::env(REPORTS_DIR)/5_congestion_final.rpt
for {set pass 1} {$pass <= 5} {incr pass} {
  file delete $overflow_report
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $overflow_report
  if {![file exists $overflow_report]} {
    close [open $overflow_report w]
    break
  }
}

# CONGESTION MAP
# Track capacity and use of every gcell on the signal layers, with the macros and the egress cells
# that bound the regions, for flow/congestion.py.
set out [open $::env(REPORTS_DIR)/5_congestion_map.txt w]
puts $out "dbu $dbu"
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

# CHECK
set checker [file join [file dirname [info script]] congestion.py]
exec python3 $checker $::env(REPORTS_DIR)/5_congestion_map.txt --report $::env(REPORTS_DIR)/5_congestion.rpt >@ stdout
