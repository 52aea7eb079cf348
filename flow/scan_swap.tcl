set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# RESET SYNCHRONIZERS
# They stay plain and off the chains: the two flops behind each asynchronous reset port.
set first_stage [get_cells -of_objects [get_fanout -from [get_ports rst_*] -endpoints_only]]
set second_stage [get_cells -of_objects [get_fanout -from [get_pins -of_objects $first_stage -filter "direction == output"] -endpoints_only -levels 2]]
set plain [lmap cell [concat $first_stage $second_stage] {[sta::sta_to_db_inst $cell] getName}]
if {[llength $plain] != 2 * [llength [get_ports rst_*]]} {
  utl::error FLW 909 "Reset synchronizers: expected two flops a reset port, found: $plain"
}

# SCAN FLOPS
# Every other DFFHQN becomes the SDFH of its drive and Vt, with D, CLK and QN kept and SE on scan_en.
# SI is stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {$name in $plain} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 910 "Scan flops: $swapped swapped, [llength $plain] reset synchronizer flops kept plain: $plain"

# The timing exceptions on the replaced flops went with them, so the constraints are read again.
read_sdc $::env(LAYOUT_SDC)
