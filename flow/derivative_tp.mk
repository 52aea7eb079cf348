# RELEASE 1.7, THE TWO-PORT DERIVATIVE
# Release 1.4.1's function at the base grade's clocks on the frozen outline and pins, with the
# {max, sum} pairs in the two-port memory in place of the 128x64. Every other setting is the base
# grade's, each judged again on this floorplan at placement, after the tree and at global route
# (runs/release-17.rst).
export MACRO_NAMES = fakeram_256x64 fakeregfile_64x64

# FLOORPLAN
# The memory stands where the 128x64 stood, in MY against the inner column (flow/macros.tcl). Turned
# R180, with the read data at its north end, global route found M3 at 85.25% in the bank channel's
# band and an overflow of 1 (run r17-2), far from the memory; the cause is not shown.

# CHANNEL BAND
# The base's band from 79 to 108 um stays. The layout of the current RTL keeps every 4.6 um slice of
# the bank channel at or below 85% with it (run r17-12); bands moved or lengthened were tried on an
# earlier layout (runs/fixes-1).

# CLOCK ARRIVAL PLAN
# The ingress skid and held registers are built 38 ps early here, not the base's 40: with 40, the
# tree of the current RTL put u_ingress.held_valid 45.7 ps before the registers' mean at the slow
# corner, over the 45 ps that the tree step allows (runs/fixes-2).
export CLOCK_PIN_LATENCIES = u_ingress.skid*/CLK -38 u_ingress.held*/CLK -38

# GDS MERGE
# The platform lets only the fakeram masters go without a GDS cell, by name.
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
