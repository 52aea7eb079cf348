# Setup at SS from the first stage of every two-flop synchronizer to its second, with both cells, on a
# routed netlist with its extracted parasitics. flow/sync_mtbf.py turns the list into MTBF estimates.
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a} {
  read_lef $platform/lef/$lef.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(SYNC_NETLIST)
link_design aru
set ::clock_tree_built 1
read_sdc $::env(SYNC_SDC)
read_spef $::env(SYNC_SPEF)

# FIRST AND SECOND STAGES
# The data synchronizers name their stages sync_meta and sync_q, the reset synchronizers stage1_q and
# stage2_q. The paths come worst first, so the first to the second stage is its worst.
set report [open $::env(SYNC_REPORT) w]
puts $report "first\tsecond\tfirst_cell\tsecond_cell\tclock\tslack_ps"
foreach cell [concat [get_cells -quiet *sync_meta*] [get_cells -quiet *stage1_q*]] {
  set first [get_full_name $cell]
  set second [string map {sync_meta sync_q stage1_q stage2_q} $first]
  set found 0
  foreach path [find_timing_paths -path_delay max -from $cell -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set end_cell [get_cells -of_objects $end]
    if {[get_full_name $end_cell] ne $second} continue
    puts $report [format "%s\t%s\t%s\t%s\t%s\t%.1f" $first $second [get_property $cell ref_name] \
      [get_property $end_cell ref_name] [get_property [get_property $path endpoint_clock] name] \
      [get_property $path slack]]
    set found 1
    break
  }
  if {!$found} {
    puts $report "$first\t$second\t-\t-\t-\tunconstrained"
  }
}
close $report
