# RELEASE 1.6, THE TWO-LANE DERIVATIVE
# Release 1.4.1's function with LANES = 2 at the base grade's clock, on the outline that its own
# netlist gives (flow/outline.py, written to the variant's own outline file). The floorplan is the
# base's, placed from the core's south-west corner, so the settings below are the base's values, each
# judged again on this floorplan (runs/release-16.rst).

# FLOORPLAN
# The banks stand at the base's heights, so banks 1 and 5 still meet banks 2 and 6 at y = 88.56 um.
# Without the band the channel reached 88.1% of M3 and 89.5% of M7 in a 4.6 um slice there, with an
# overflow of 1 (run r16-2); with it the highest slice is 82.3% (M3, run r16-1).
export CHANNEL_BAND_BLOCKAGE = 79 108

# POWER GRID
# The base grid's pitches, M5 at 5.4 um: the channel keeps its margin with them (run r16-1).
export PDN_M5_PITCH = 5.4

# CLOCK TREE
# Sign-off's bar for the port registers is 47.1 ps, as in the base; 2 ps are kept back.
export PORT_REGISTER_SKEW = 45
