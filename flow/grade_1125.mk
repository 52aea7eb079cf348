# POWER GRID
# The M5 straps at twice the base pitch (flow/pdn.tcl). With the base grid the bank channel's band
# reached 87.6% of the M3 tracks in a 4.6 um slice at this clock (run r15-1): the band carries every
# wire that passes between the bank rows, and each M5 strap pair takes M5 tracks and, for its M2 to
# M5 vias, M3 and M4 under it. Sign-off's IR drop rises from 0.92% to 1.67% of the 3% (run r15-13).
export PDN_M5_PITCH = 10.8

# CLOCK TREE
# Sign-off's bar for the port registers is 5% of the grade's 888.888 ps, 44.4 ps; 2 ps are kept back.
export PORT_REGISTER_SKEW = 42

# ROUTED ECO
# The repair round on the routed layout's extracted wires closes setup to 20 ps at SS. With the flow's
# margin of 0 the routed layout kept +5.7 ps, and sign-off found +3.3 ps (run r15-13); the round
# then added 36 cells and reached +21.2 ps with no new wiring fault (run r15-18).
export ROUTED_SETUP_MARGIN = 20

# FINISH
# The grade's leakage goal is release 1.1's 0.106 mW, so the threshold swap keeps 20 ps at SS, and
# the synchronizer flops are left out of it for their resolution time (specification, the 1.125 GHz
# grade).
export VT_SWAP_SETUP_MARGIN = 20
export VT_SWAP_KEEP = *sync_meta* *sync_q* u_core_reset.stage* u_fab_reset.stage*
