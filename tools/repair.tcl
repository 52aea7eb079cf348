# HOLD REPAIR SETTINGS
# Sourced by the flow's tree and global-route hooks (FLOW_TOOL_HOOK), before the repairs of those
# steps.
#
# HOLD_MISSED_ONLY = 1: every repair_timing call of the session gets laypnr's -hold_missed_only, so
# that hold repair adds cells only at ends under the hold margin. Without it the repair also pads
# ends that already meet the margin: at global route in release 1.1, 163 ends below the margin
# (worst -4.1 ps) took 1,689 hold buffers.
#
# HOLD_AT_ROUTED = 1: a call that names neither -setup nor -hold repairs setup alone, and hold is
# repaired once, on the routed layout's extracted wires (tools/routed_eco.tcl). On placement and
# global-route estimates the repair fixed hold that the extracted layout did not miss.
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) == 1
    && [info commands ::flow_repair_timing] eq ""} {
  rename ::repair_timing ::flow_repair_timing
  proc ::repair_timing {args} {
    if {[info exists ::env(HOLD_AT_ROUTED)] && $::env(HOLD_AT_ROUTED) == 1 && "-hold" ni $args} {
      uplevel 1 [list ::flow_repair_timing -setup {*}[lsearch -all -inline -not $args -setup] -hold_missed_only]
    } else {
      uplevel 1 [list ::flow_repair_timing {*}$args -hold_missed_only]
    }
  }
  utl::info FLW 930 "Hold repair pads no end that meets the hold margin\
    [expr {[info exists ::env(HOLD_AT_ROUTED)] && $::env(HOLD_AT_ROUTED) == 1 ? {and waits for the routed layout} : {}}]."
}
