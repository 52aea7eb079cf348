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
# The base's band from 79 to 108 um stays. With the fixes it leaves M3 at 86.91% in the bank channel's
# 4.6 um slice at its south end (run r17-6). A band moved 5 um south gave 85.25% (r17-7). One 6 um
# longer to the north gave 83.11% (r17-8), but the routed layout (r17-9) kept 7 ps less setup slack
# for the threshold swap, and its logic power of 21.28 mW broke the 21.055 mW goal (signoff-37).

# GDS MERGE
# The platform lets only the fakeram masters go without a GDS cell, by name.
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
