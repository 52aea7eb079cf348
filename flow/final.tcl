# UPPER METAL
# The platform gives M8 and M9 no resistance, and the supply mesh there stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# THRESHOLD VOLTAGES
if {[info exists ::env(VT_SWAP)] && $::env(VT_SWAP) == 1} {
  source [file join [file dirname [info script]] vt_swap.tcl]
}
