# AFTER DETAILED ROUTING
# What still misses the margins on the extracted wires is repaired on the routed layout, before fill
# (see tools/).
if {[info exists ::env(ROUTED_ECO)] && $::env(ROUTED_ECO) == 1} {
  source $::env(FLOW_ECO_HOOK)
}
