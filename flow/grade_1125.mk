# CLOCK TREE
# Sign-off's bar for the port registers is 5% of the grade's 888.888 ps, 44.4 ps; 2 ps are kept back.
export PORT_REGISTER_SKEW = 42

# FINISH
# The grade's leakage goal is release 1.1's 0.106 mW, so the threshold swap keeps 20 ps at SS, and
# the synchronizer flops stay LVT for their resolution time (specification, the 1.125 GHz grade).
export VT_SWAP_SETUP_MARGIN = 20
export VT_SWAP_KEEP = *sync_meta* *sync_q* u_core_reset.stage* u_fab_reset.stage*
