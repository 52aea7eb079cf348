include tools/synth.mk

# LAYOUT
# The flow's own scripts run in laypnr, which takes OpenROAD's commands. Synthesis is never redone
# there: its netlist and constraints are copied in as the flow's 1_2_yosys files, marked old with -o.
PNR_EXE := $(shell command -v laypnr)
GUI_EXE := $(shell command -v openroad)
FLOW_DIR := $(CURDIR)/build/flow
# The flow's variant: base is the signed-off layout; another name builds a trial beside it from the
# same netlist, for settings given on the command line.
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/aru/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_DIR)/logs/asap7/aru/$(FLOW_VARIANT)
FLOW_SUFFIX := $(if $(filter base,$(FLOW_VARIANT)),,_$(FLOW_VARIANT))
FLOW_NETLIST ?= $(CURDIR)/$(SYNTH_DIR)/aru.v
FLOW_SDC ?= $(CURDIR)/constraints/aru_layout.sdc
# The functional constraints that the layout constraints source: the 1.125 GHz grade has its own.
FLOW_FUNC_SDC ?= $(CURDIR)/constraints/aru_func.sdc
FLOW_THREADS ?= 8
# The tree builder's own skew bound, which the flow has no variable for, and its option that builds
# the latencies set on register clock pins (CLOCK_PIN_LATENCIES, flow/cts_prepare.tcl) as skew.
FLOW_CTS_ARGS := -max_skew 30 -latency_as_skew

# The platform sets DONT_USE_CELLS after the design's settings, so the full list goes on the command line.
# DFFHQx4 has no scan twin. RVT cells are left to the final stage's threshold swap (flow/vt_swap.tcl).
# The hold delay cells (HB*xp67) are kept for hold: the ingress port buffers (flow/port_buffers.tcl)
# and the hold repair on the routed layout (tools/routed_eco.tcl), which frees them. Otherwise sizing
# takes HB1xp67 as the smallest buffer.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) FLOW_TOOL_HOOK=$(CURDIR)/tools/repair.tcl FLOW_ECO_HOOK=$(CURDIR)/tools/routed_eco.tcl \
  PNR_EXE=$(PNR_EXE) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FUNC_SDC=$(FLOW_FUNC_SDC) FLOW_OUTLINE=$(FLOW_OUTLINE_FILE) \
  FLOW_THREADS=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' 'CTS_EXTRA_ARGS=$(FLOW_CTS_ARGS)' \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place placed-def placed-report placed-picture floorplan-check flow-check placed-netlist \
  equiv-placed layout routed-picture

# A new netlist or constraint file starts the variant's layout over, and the outline follows the
# netlist: the variant's own, or OUTLINE_NETLIST where a later release keeps the frozen outline.
# FLOW_OUTLINE_FILE is where the outline is written: the two-lane derivative has its own.
FLOW_OUTLINE_FILE ?= $(FLOW_DIR)/outline.mk
OUTLINE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
# Synthesis runs first unless another netlist is given.
flow-inputs: $(if $(filter $(CURDIR)/$(SYNTH_DIR)/aru.v,$(FLOW_NETLIST)),$(SYNTH_DIR)/aru.v)
	mkdir -p $(FLOW_RESULTS)
	if ! cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc \
	    || ! cmp -s $(FLOW_FUNC_SDC) $(FLOW_RESULTS)/func.sdc; then \
	  rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_DIR)/reports/asap7/aru/$(FLOW_VARIANT) \
	    $(FLOW_DIR)/objects/asap7/aru/$(FLOW_VARIANT) && \
	  mkdir -p $(FLOW_RESULTS) && \
	  cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	  cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  cp $(FLOW_FUNC_SDC) $(FLOW_RESULTS)/func.sdc; \
	fi
	python3 flow/outline.py $(OUTLINE_NETLIST) -o $(FLOW_OUTLINE_FILE) --report $(FLOW_OUTLINE_FILE:.mk=.txt)

# FROM=floorplan or FROM=place restarts at that stage after a change to its scripts.
floorplan: flow-inputs
	$(if $(FROM),$(FLOW) clean_$(FROM))
	$(FLOW) floorplan

place: flow-inputs
	$(if $(FROM),$(FLOW) clean_$(FROM))
	$(FLOW) place
	$(MAKE) -f tools/tools.mk placed-def placed-report

# laypnr's database is read back only by laypnr, so sign-off and pictures take a DEF.
placed-def:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl FLOW_DB=3_place.odb FLOW_DEF=$(FLOW_DIR)/aru_placed$(FLOW_SUFFIX).def

placed-report:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl FLOW_REPORT=$(FLOW_DIR)/place_timing$(FLOW_SUFFIX).rpt

# The worst setup path of each class at SS on a stage's database (PATH_STAGE: 3_place, 4_cts or
# 5_1_grt), with the stage's estimated parasitics, in build/flow/path_classes_VARIANT_STAGE.txt.
PATH_STAGE ?= 3_place
.PHONY: path-classes
path-classes:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(PATH_STAGE) FLOW_DB=$(PATH_STAGE).odb \
	  PATH_PARASITICS=$(if $(filter 5_%,$(PATH_STAGE)),global_routing,placement) \
	  PATH_REPORT=$(FLOW_DIR)/path_classes_$(FLOW_VARIANT)_$(PATH_STAGE).txt

placed-picture:
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_DIR)/aru_placed$(FLOW_SUFFIX).def FLOW_IMAGE=$(FLOW_DIR)/aru_placed$(FLOW_SUFFIX).png \
	  $(GUI_EXE) -gui -no_splash $(CURDIR)/flow/picture.tcl

# Both modes' constraints read back with every lookup checked, then timing setup, placement,
# macros and supplies of the placed database.
flow-check:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  'CHECK_SDC_FILES=$(FLOW_FUNC_SDC) $(CURDIR)/constraints/aru_shift.sdc'

# Tap cells have no function and no view in the checker's libraries.
placed-netlist:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  FLOW_DB=3_place.odb FLOW_VERILOG=$(FLOW_DIR)/aru_placed$(FLOW_SUFFIX).v 'FLOW_REMOVE_CELLS=TAPCELL_ASAP7_75t_*'

equiv-placed: placed-netlist
	$(MAKE) -f tools/tools.mk equiv EQUIV_NETLIST=$(FLOW_DIR)/aru_placed$(FLOW_SUFFIX).v

# Any other target of the flow, such as flow-cts.
flow-%: flow-inputs
	$(FLOW) $*

floorplan-check:
	python3 flow/check_floorplan.py $(FLOW_DIR)/aru_placed$(FLOW_SUFFIX).def --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(FLOW_DIR)/scan_chains$(FLOW_SUFFIX).txt

# Clock tree, routing, fill and the merged GDS, then a picture of the routed layout.
layout: place
	$(if $(FROM),$(FLOW) clean_$(FROM))
	$(FLOW) finish
	$(MAKE) -f tools/tools.mk routed-picture

routed-picture:
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_DIR)/aru_routed$(FLOW_SUFFIX).png \
	  $(GUI_EXE) -gui -no_splash $(CURDIR)/flow/layout_picture.tcl

# ECO
# One ECO round on the routed layout of the base variant, in a variant of its own: laypnr's
# repair_routed_timing (tools/eco.tcl) on parasitics extracted from the wires, then the flow's own
# final report and GDS steps for that variant. Margins in ps.
ECO_VARIANT ?= eco
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 0
ECO_ROUNDS ?= 3
ECO_RESULTS = $(FLOW_DIR)/results/asap7/aru/$(ECO_VARIANT)

.PHONY: eco
eco:
	rm -rf $(ECO_RESULTS) $(FLOW_DIR)/logs/asap7/aru/$(ECO_VARIANT) $(FLOW_DIR)/objects/asap7/aru/$(ECO_VARIANT) \
	  $(FLOW_DIR)/reports/asap7/aru/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_eco_in.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_eco_in.sdc
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
