# CLOCK TREE
# The repair after the tree runs in the tree hook, once the constraints have been read again
# against the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)clock_tree.tcl
# The tree hook orders each scan chain by clock leaf and lists the new order here.
export SCAN_ORDER_FILE = $(WORK_HOME)/scan_chains_final.txt
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 30
# CTS_ARGS replaces the settings above, so they are repeated here. CTS_EXTRA_ARGS takes the
# options of the tree builder that the flow has no variable for (see tools/).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_EXTRA_ARGS)
# Port registers may sit at most this far from the mean clock arrival (ps). Sign-off allows 5% of
# the period or 30 ps, whichever is more, which is 47 ps on clk_core; 2 ps are kept back.
export PORT_REGISTER_SKEW = 45
# Hold is repaired at FF with a small margin. Scan inputs and hold buffers take over 40% of the
# vertical wiring in the bank channel, and at 10 ps the channel overflowed at global route.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
# The last pass of setup repair may reshape the clock tree, which moves the port registers.
export SKIP_LAST_GASP = 1

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)congestion_map.tcl
export CONGESTION_LIMIT = 85

# ANTENNAS AND DETAILED ROUTE
# The ASAP7 technology and cell LEFs carry no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final.tcl
