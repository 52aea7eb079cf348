# Sign-off's sta.tsv keeps the worst path to each endpoint, so an input port whose own worst path ends
# where another start is worse has no record of that path there. For each listed input port this
# session of the hand-off views finds the port's worst end and the worst path to that end, for
# flow/check_models.tcl.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set views $::env(VIEWS_DIR)

foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
set macros [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : "fakeram_256x64 fakeram7_128x64"}]
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/aru.v
link_design aru
read_sdc $views/aru_${mode}_[string tolower $corner].sdc
read_spef $views/aru_[string tolower $corner].spef

set out [open $::env(PORT_ENDS) w]
foreach {port check} $::env(SIGNOFF_PORTS_[string toupper $mode]) {
  set object [get_ports $port]
  if {[get_property $object direction] ne "input"} { continue }
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set port_path [find_timing_paths -from $object -path_delay $side]
  if {![llength $port_path]} { continue }
  # A new search frees the paths of the last one, so their figures are read first.
  set end [get_property $port_path endpoint]
  set end_name [get_full_name $end]
  set port_slack [get_property $port_path slack]
  set worst [find_timing_paths -to $end -path_delay $side]
  puts $out [join [list $port $check $end_name $port_slack [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]]] \t]
}
close $out
