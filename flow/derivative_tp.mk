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
# The base's band from 79 to 108 um left M3 at 86.91% in the bank channel's 4.6 um slice at y = 80.4 um,
# the band's south end (run r17-6). Moving its south edge to 74 um gave 85.25% (run r17-7); moving
# its north edge to 114 um gave 83.11% there and nothing over 85% (run r17-8), through a shift of
# the placement whose cause is not shown.
export CHANNEL_BAND_BLOCKAGE = 79 114

# GDS MERGE
# The platform lets only the fakeram masters go without a GDS cell, by name.
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
