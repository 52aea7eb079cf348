export PLATFORM = asap7
export DESIGN_NAME = aru
export DESIGN_NICKNAME = aru

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
# The memories' masters: the two-port derivative replaces the 128x64 (flow/derivative_tp.mk).
export MACRO_NAMES = fakeram_256x64 fakeram7_128x64
MACRO_VIEWS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# TOOLS AND INPUTS
export OPENROAD_EXE = $(PNR_EXE)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
# The flow unsets SDC_FILE after synthesis, and the scan and tree steps read the file again.
export LAYOUT_SDC = $(FLOW_SDC)
# The layout constraints source the functional ones from here.
export FUNC_SDC = $(abspath $(FLOW_SCRIPTS)../constraints/aru_func.sdc)
export NUM_CORES = $(FLOW_THREADS)
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# LVT comes first and gives the flops and clock buffers. The tools never pick RVT (see DONT_USE_CELLS):
# the final stage's threshold swap moves cells to it (flow/vt_swap.tcl), and its buffer is the ports'
# driver in the constraints.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# ROUTING LAYERS
# Signals stay on M2 to M7. M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FLOORPLAN
include $(FLOW_OUTLINE)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl

# MACROS, TAPS AND POWER
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export CHANNEL_BAND_BLOCKAGE = 79 108
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains$(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT)).txt
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)scan_enable.tcl

# KEPT CELLS AND SPARES (release 1.4 on)
# KEEP_CELLS: patterns of instance names that no step may remove, replace, resize or buffer (the
# ID.REVISION tie cells), made dont_touch before the floorplan's tie repair (flow/keep_cells.tcl).
# SPARE_GRID: the pitch of the spare clusters in x and y (um); they are inserted after the global
# placement's scan stitch (flow/spares.tcl). Both stay empty for releases 1.2.1 and 1.3.
ifneq ($(KEEP_CELLS),)
export KEEP_CELLS
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)keep_cells.tcl
endif
ifneq ($(SPARE_GRID),)
export SPARE_GRID
export SPARE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)spares.tcl
endif

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)global_route.tcl

# CLOCK TREE, ROUTE AND FINISH
include $(FLOW_SCRIPTS)backend.mk

# GRADES
# The 1.125 GHz grade's own settings, by stage, replace the ones above.
ifneq ($(FLOW_GRADE),)
include $(FLOW_SCRIPTS)grade_$(FLOW_GRADE).mk
endif

# DERIVATIVES
# The two-lane (l2) and two-port (tp) derivatives' own settings, by stage, replace the ones above.
ifneq ($(FLOW_DERIVATIVE),)
include $(FLOW_SCRIPTS)derivative_$(FLOW_DERIVATIVE).mk
endif
