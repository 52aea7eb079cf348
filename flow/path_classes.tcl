source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_DB) [file rootname $::env(FLOW_DB)].sdc
# The stage's written constraints date from before the scan stitch. Read again, they bound the lockup latches,
# and after the tree they count the port budgets from the mean arrival.
set ::clock_tree_built [expr {![string match 3_* $::env(FLOW_DB)]}]
read_sdc $::env(FUNC_SDC)
if {$::env(PATH_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# PATH CLASSES
# A path's class follows its start and end, in this order.
proc path_class {start end} {
  if {[string match u_pairs.u_macro/* $start]} { return pairs_read }
  if {[string match u_pairs.u_macro/* $end]} { return pairs_input }
  if {[string match *u_macro/* $start]} { return sram_read }
  if {[string match *u_macro/* $end]} { return sram_write }
  if {[string match u_bank_sched.g_word* $start] && [string match g_lane* $end]} { return transfer }
  if {[string match in_* $start] || [string match in_* $end]} { return ingress }
  if {[string match out_* $start] || [string match out_* $end]} { return egress }
  if {[string match ahb_* $start] || [string match ahb_* $end]} { return ahb }
  if {[string match *sync_meta* $end] || [string match scan_* $start] || [string match rst_* $start]} { return bounded }
  if {[string match u_scalar.* $start] || [string match u_scalar.* $end]} { return scalar }
  if {[string match g_lane* $start] && [string match g_lane* $end]} { return lane }
  if {[string match u_ingress.* $start]} { return ingress_internal }
  if {[string match u_egress.* $end]} { return egress_internal }
  return other
}

set limit [expr {[info exists ::env(PATH_SLACK_LIMIT)] ? $::env(PATH_SLACK_LIMIT) : 300}]
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

set out [open $::env(PATH_REPORT) w]
puts $out [format "%-17s %9s %6s  %s" class "worst ps" "ends<$limit" "start -> end"]
foreach class [lsort [dict keys $worst]] {
  lassign [dict get $worst $class] slack start end
  puts $out [format "%-17s %9.1f %6d  %s -> %s" $class $slack [dict get $count $class] $start $end]
}
close $out
puts [read [open $::env(PATH_REPORT)]]
