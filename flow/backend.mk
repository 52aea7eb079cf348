# CLOCK TREE
# The repair after the tree runs in the tree hook, once the constraints have been read again
# against the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)clock_tree.tcl
# The tree hook orders each scan chain by clock leaf and lists the new order here.
export SCAN_ORDER_FILE = $(WORK_HOME)/scan_chains_final$(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT)).txt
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

# CLOCK ARRIVAL PLAN (specification, clocking section)
# The ingress skid and held registers are built 40 ps early by the tree builder (flow/cts_prepare.tcl;
# the option that builds these latencies as skew is in tools/). The SRAM clock pins are fed from the
# root's net through a spine buffer for each half of the bank columns and a buffer at each pin
# (flow/clock_plan.tcl), aimed at SRAM_CLOCK_EARLY ps before the registers' mean at the fast corner;
# a pin that arrives more than SRAM_CLOCK_TOLERANCE ps earlier gets a delay buffer.
export CLOCK_PIN_LATENCIES = u_ingress.skid*/CLK -40 u_ingress.held*/CLK -40
export SRAM_CLOCK_EARLY = 45
export SRAM_CLOCK_TOLERANCE = 8

# HOLD AT ITS CAUSE
# Hold is repaired once, on the routed layout's extracted wires (tools/routed_eco.tcl), and only where
# an end misses HOLD_SLACK_MARGIN (tools/repair.tcl). The earlier steps repair setup alone. The ingress
# payload ports' buffers are delay cells sized for their port budget (flow/port_buffers.tcl), and the
# scan chains pass from later clock leaves to earlier ones (flow/scan_order.tcl).
export HOLD_MISSED_ONLY = 1
export HOLD_AT_ROUTED = 1
export INGRESS_PORT_BUFFER = HB3xp67_ASAP7_75t_L
export SCAN_ORDER_BY_ARRIVAL = 1
export SCAN_ORDER_STEP = 10

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)congestion_map.tcl
export CONGESTION_LIMIT = 85

# ANTENNAS AND DETAILED ROUTE
# The ASAP7 technology and cell LEFs carry no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# What still misses the margins on the extracted wires is repaired on the routed layout before fill
# (flow/routed.tcl, tools/routed_eco.tcl), to the flow's own margins.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)routed.tcl
export ROUTED_ECO = 1
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTED_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# FINISH
# The final stage moves cells to higher threshold voltages where the slack at SS allows
# (flow/vt_swap.tcl): in steps of VT_SWAP_STEPS ps of slack, keeping VT_SWAP_SETUP_MARGIN ps.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)final.tcl
export VT_SWAP = 1
export VT_SWAP_SETUP_MARGIN = 10
export VT_SWAP_STEPS = 200 100 60
