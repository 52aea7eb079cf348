set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views $::env(VIEWS_DIR)
set tolerance 1.0
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/aru_${mode}_[string tolower $corner].sdc"}]

# SIGN-OFF FIGURES
# The figures section of sign-off's report holds each one as "name": value, in ns.
set stream [open $::env(HANDOFF_REPORT)]
set report [read $stream]
close $stream
foreach side {setup hold} {
  set name ${side}_slack_${mode}_${corner}_ns
  if {![regexp "\"$name\": (-?\[0-9.eE+-\]+)\[,\n\]" $report -> value]} {
    error "no figure $name in $::env(HANDOFF_REPORT)"
  }
  set signoff($side) [expr {$value * 1000.0}]
}

# HAND-OFF VIEWS ONLY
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
read_sdc $sdc
read_spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$views/aru_[string tolower $corner].spef"}]

# COMPARISON
set failed 0
foreach {side path} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $path]]
  set difference [expr {$slack - $signoff($side)}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s %s %s %s: hand-off %.3f ps, sign-off %.3f ps, difference %.3f (tolerance %.1f) with %s" \
    $verdict $mode $corner $side $slack $signoff($side) $difference $tolerance [file tail $sdc]]
}
exit $failed
