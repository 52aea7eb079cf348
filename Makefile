export FLOW_HOME ?= /opt/orfs/flow
LANES ?= 4

include tools/tools.mk
include tools/verify.mk
include tools/mutants.mk
include protocol/protocol.mk
include tb/lanes2.mk
include tools/eco13.mk
include tools/rel14.mk
include tools/rel141.mk
include tools/rel15.mk
include tools/rel16.mk
include tools/rel17.mk
include tb/sched.mk
include tb/rel17.mk
include tb/fixes.mk

SIGNOFF_CONFIG := signoff/aru.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci model-test vectors-check bench signoff-ci early flow-check signoff views clean readme-picture

# CONTINUOUS INTEGRATION
# Every landing: model tests, the bench with mutants, the bench in the four-state simulator, the
# layout through placement, equivalence of the placed netlist, the early sign-off of the placed
# design, the floorplan check and the SRAM leakage constant of the cell-leakage goal. Release 1.3's
# patched model tests and bench run too, and the bench of release 1.4. Release 1.4.1's, the 1.125 GHz
# grade's and the two-lane and two-port derivatives' configurations get the same sign-off subset, and
# the two derivatives an early check. The two derivatives' flows run through placement with the same
# checks; the grade's flow runs only in make signoff, to keep CI near 30 minutes. The two-port
# derivative's in_first stream is run on release 1.4.1's sources, and the fixes' runs on the current
# parts as released, where they must fail.
ci: model-test vectors-check signoff-ci bench-sim place flow-check equiv-placed early floorplan-check xcheck sram-leakage sram-leakage-bad \
  eco-model-test eco-bench rel14-bench rel141-ci rel15-ci fixes-before \
  rel16-ci rel16-place rel16-flow-check rel16-floorplan-check rel16-equiv-placed rel16-early \
  rel17-ci rel17-stream-r141 rel17-place rel17-flow-check rel17-floorplan-check rel17-equiv-placed rel17-early \
  rel17-sram-leakage rel17-sram-leakage-bad

model-test:
	python3 model/test_aru_model.py

# The committed vectors must be the generator's output.
vectors-check:
	mkdir -p build/vectors
	python3 tests/cases/gen_vectors.py build/vectors
	cmp build/vectors/heads_random.memh tests/cases/heads_random.memh
	cmp build/vectors/heads_corner.memh tests/cases/heads_corner.memh
	cmp build/vectors/heads_numeric_even.memh tests/cases/heads_numeric_even.memh
	cmp build/vectors/heads_numeric_odd.memh tests/cases/heads_numeric_odd.memh

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/aru_placed.def --out $(SIGNOFF_OUT)/early

# HAND-OFF VIEWS
# The parasitics, netlists and abstract come from one openroad session a corner (flow/views.tcl), all
# three side by side. The timing models are our own (flow/models.tcl), one session for each mode and
# corner: written from the routed block's timing under its constraints, derates included, a late file
# for max and an early one for min analysis. Each is checked in a top of one instance against the
# block's own slack at every port (flow/check_models.tcl, 2 ps); views-check compares them with
# sign-off as well. The hand-off SDC is written for each mode and corner, from the constraints as
# sign-off reads them, with the port budgets resolved to numbers, so that it stands alone.
VIEWS_DIR ?= build/views
# The views and pictures are made outside the flow, so they take the memories' masters (MACRO_NAMES)
# from the flow's settings here: flow/config.mk, then the derivative's own file, if it sets them.
MACRO_SETTINGS := flow/config.mk $(if $(FLOW_DERIVATIVE),flow/derivative_$(FLOW_DERIVATIVE).mk)
export MACRO_NAMES := $(shell sed -n 's/^export MACRO_NAMES *= *//p' $(MACRO_SETTINGS) | tail -1)
# The 1.125 GHz grade's views take its own functional constraints.
VIEWS_FUNC_SDC ?= constraints/aru_func.sdc
VIEWS_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_OUT = $(abspath $(VIEWS_DIR))
VIEWS_RUN = VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_DIR=$(VIEWS_OUT) \
  timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/views.tcl
VIEWS_MODELS = VIEWS_DEF=$(abspath $(VIEWS_DEF)) MODELS_DIR=$(VIEWS_OUT) \
  timeout 3600 openroad -no_init -no_splash -threads 1 -exit flow/models.tcl
VIEWS_HANDOFF = VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_DIR=$(VIEWS_OUT) \
  timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/handoff_sdc.tcl
VIEWS_MODEL_CHECK = VIEWS_DIR=$(VIEWS_OUT) timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/check_models.tcl
VIEWS_PORT_ENDS = VIEWS_DIR=$(VIEWS_OUT) timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/port_endpoint.tcl
VIEWS_SUFFIX = `[ $$mode = func ] || echo $${mode}_``echo $$corner | tr A-Z a-z`

views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	status=0; \
	VIEWS_CORNER=SS VIEWS_ABSTRACT=1 $(VIEWS_RUN) > $(VIEWS_DIR)/views_ss.log 2>&1 & ss=$$!; \
	VIEWS_CORNER=TT $(VIEWS_RUN) > $(VIEWS_DIR)/views_tt.log 2>&1 & tt=$$!; \
	VIEWS_CORNER=FF $(VIEWS_RUN) > $(VIEWS_DIR)/views_ff.log 2>&1 & ff=$$!; \
	for job in $$ss $$tt $$ff; do wait $$job || status=1; done; \
	grep -h -E '^\[ERROR|^Error' $(VIEWS_DIR)/views_*.log; exit $$status
	status=0; jobs=; \
	for mode in func shift; do for corner in SS TT FF; do \
	  lower=`echo $$corner | tr A-Z a-z`; \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_OUT)/aru_$$lower.spef \
	    VIEWS_CONSTRAINTS=`[ $$mode = func ] && echo $(abspath $(VIEWS_FUNC_SDC)) || echo $(CURDIR)/constraints/aru_$$mode.sdc` \
	    $(VIEWS_MODELS) > $(VIEWS_DIR)/models_$${mode}_$$lower.log 2>&1 & jobs="$$jobs $$!"; \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_OUT)/aru_$$lower.spef \
	    VIEWS_CONSTRAINTS=`[ $$mode = func ] && echo $(abspath $(VIEWS_FUNC_SDC)) || echo $(CURDIR)/constraints/aru_$$mode.sdc` \
	    $(VIEWS_HANDOFF) > $(VIEWS_DIR)/handoff_$${mode}_$$lower.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -E '^\[ERROR|^Error' $(VIEWS_DIR)/models_*.log $(VIEWS_DIR)/handoff_*.log; exit $$status
	cp $(VIEWS_GDS) $(VIEWS_DIR)/aru.gds
	mkdir -p $(VIEWS_DIR)/check
	status=0; jobs=; \
	for mode in func shift; do for corner in SS TT FF; do \
	  suffix=$(VIEWS_SUFFIX); \
	  MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_WORK=$(VIEWS_OUT)/check/$$suffix \
	    $(VIEWS_MODEL_CHECK) > $(VIEWS_DIR)/check/models_$$suffix.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -E '^(PASS|FAIL) .*models against|^Error' $(VIEWS_DIR)/check/models_*.log; \
	python3 flow/check_views.py $(VIEWS_DIR) --def $(VIEWS_DEF) > $(VIEWS_DIR)/check.txt || status=1; \
	cat $(VIEWS_DIR)/check.txt; exit $$status

# The hand-off views against sign-off, in fresh sessions that read the hand-off views alone. Each
# hand-off SDC, with the netlist and SPEF, must give sign-off's worst setup and hold slack within 1 ps,
# in each mode at SS and FF (flow/check_handoff.tcl). The timing models, in a top of one instance,
# must give sign-off's port slack within 2 ps at one port of each interface, in each mode at SS, TT
# and FF (flow/check_models.tcl). Both need sign-off's report, so make signoff runs this after
# sign-off. The sessions are sta's, because openroad reads a netlist only with the LEFs, which the
# hand-off views don't need.
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/aru/report.json
SIGNOFF_TIMING ?= $(dir $(SIGNOFF_REPORT))timing
VIEWS_CHECK = VIEWS_DIR=$(VIEWS_OUT) HANDOFF_REPORT=$(abspath $(SIGNOFF_REPORT)) \
  timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/check_handoff.tcl
MODELS_PORTS_FUNC = in_first setup in_first hold out_valid setup out_valid hold ahb_hrdata[0] setup ahb_hrdata[0] hold
MODELS_PORTS_SHIFT = scan_in[0] setup scan_in[0] hold scan_out[0] setup scan_out[0] hold

.PHONY: views-check
views-check:
	test -f $(SIGNOFF_REPORT) -a -d $(SIGNOFF_TIMING)
	mkdir -p $(VIEWS_DIR)/check
	status=0; jobs=; \
	for mode in func shift; do for corner in SS FF; do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(VIEWS_CHECK) > $(VIEWS_DIR)/handoff_check_$${mode}_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; \
	for mode in func shift; do for corner in SS TT FF; do \
	  suffix=$(VIEWS_SUFFIX); \
	  ( MODEL_MODE=$$mode MODEL_CORNER=$$corner PORT_ENDS=$(VIEWS_OUT)/check/port_ends_$$suffix.tsv \
	      SIGNOFF_PORTS_FUNC='$(MODELS_PORTS_FUNC)' SIGNOFF_PORTS_SHIFT='$(MODELS_PORTS_SHIFT)' \
	      $(VIEWS_PORT_ENDS) > $(VIEWS_DIR)/check/port_ends_$$suffix.log 2>&1 && \
	    MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_WORK=$(VIEWS_OUT)/check/signoff_$$suffix \
	      PORT_ENDS=$(VIEWS_OUT)/check/port_ends_$$suffix.tsv \
	      SIGNOFF_TIMING=$(abspath $(SIGNOFF_TIMING)) SIGNOFF_PORTS_FUNC='$(MODELS_PORTS_FUNC)' \
	      SIGNOFF_PORTS_SHIFT='$(MODELS_PORTS_SHIFT)' \
	      $(VIEWS_MODEL_CHECK) > $(VIEWS_DIR)/check/signoff_$$suffix.log 2>&1 ) & jobs="$$jobs $$!"; \
	done; done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(VIEWS_DIR)/handoff_check_*.log | grep -E '^(PASS|FAIL|Error)' | tee $(VIEWS_DIR)/handoff_check.txt; \
	test `grep -c '^PASS' $(VIEWS_DIR)/handoff_check.txt` = 8 || status=1; \
	grep -h -E '^(PASS|FAIL) .*(against sign-off|models against)|^Error' $(VIEWS_DIR)/check/signoff_*.log \
	  | tee $(VIEWS_DIR)/models_check.txt; \
	test `grep -c '^PASS .*against sign-off' $(VIEWS_DIR)/models_check.txt` = 30 || status=1; \
	if [ $$status = 0 ]; then echo "HANDOFF PASS"; else echo "HANDOFF FAIL"; fi; exit $$status

# README PICTURE
# runs/layout.png is written by this target: the routed layout's picture that make layout draws,
# scaled to 320 pixels wide with 256 colours.
readme-picture:
	test -f $(FLOW_DIR)/aru_routed$(FLOW_SUFFIX).png
	convert $(FLOW_DIR)/aru_routed$(FLOW_SUFFIX).png -strip -resize 320x -colors 256 PNG8:runs/layout.png
	file runs/layout.png

# BACK-END CELLS
# The cells that the layout added, by kind, and the hold cells by region and endpoint.
.PHONY: backend-cells
backend-cells:
	python3 flow/backend_cells.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/1_2_yosys.v \
	  --max-hold-cells $(MAX_HOLD_CELLS)

# SRAM LEAKAGE
# The constant that the goal cell_leakage_mw in signoff/aru.toml subtracts from sign-off's whole
# leakage: the SRAMs' figure from their Liberty views and the netlist's instance counts.
# sram-leakage-bad gives the script a view whose figure differs and one that is missing, and
# passes only if both fail.
SRAM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_NETLIST := $(SYNTH_DIR)/aru.v
.PHONY: sram-leakage sram-leakage-bad rel17-sram-leakage rel17-sram-leakage-bad
sram-leakage: $(SRAM_NETLIST)
	python3 signoff/sram_leakage.py --lib-dir $(SRAM_LIB_DIR) --netlist $(SRAM_NETLIST)

sram-leakage-bad: $(SRAM_NETLIST)
	rm -rf build/sram_leakage_bad; mkdir -p build/sram_leakage_bad/changed build/sram_leakage_bad/missing
	sed 's/cell_leakage_power : 128.900;/cell_leakage_power : 129.900;/' $(SRAM_LIB_DIR)/fakeram7_128x64.lib \
	  > build/sram_leakage_bad/changed/fakeram7_128x64.lib
	cp $(SRAM_LIB_DIR)/fakeram_256x64.lib build/sram_leakage_bad/changed/
	cp $(SRAM_LIB_DIR)/fakeram_256x64.lib build/sram_leakage_bad/missing/
	for case in changed missing; do \
	  if python3 signoff/sram_leakage.py --lib-dir build/sram_leakage_bad/$$case --netlist $(SRAM_NETLIST); then \
	    echo "sram-leakage-bad: the $$case view was not caught"; exit 1; fi; \
	done; echo "sram-leakage-bad: both bad views failed, as they should"

# Release 1.7 holds eight 256x64 and the two-port memory, whose view gives the 128x64's figure, against
# the derivative's goal. The bad trial changes the two-port memory's view, then leaves it out.
REL17_SRAM_NETLIST ?= $(REL17_SYNTH_DIR)/aru.v
REL17_SRAM_LEAKAGE = python3 signoff/sram_leakage.py --netlist $(REL17_SRAM_NETLIST) --config signoff/aru_tp.toml \
  --macros fakeram_256x64=8 fakeregfile_64x64=1
REL17_SRAM_BAD := build/sram_leakage_bad_r17
rel17-sram-leakage: $(REL17_SRAM_NETLIST)
	$(REL17_SRAM_LEAKAGE) --lib-dir $(SRAM_LIB_DIR)

rel17-sram-leakage-bad: $(REL17_SRAM_NETLIST)
	rm -rf $(REL17_SRAM_BAD); mkdir -p $(REL17_SRAM_BAD)/changed $(REL17_SRAM_BAD)/missing
	sed 's/cell_leakage_power : 128.900;/cell_leakage_power : 129.900;/' $(SRAM_LIB_DIR)/fakeregfile_64x64.lib \
	  > $(REL17_SRAM_BAD)/changed/fakeregfile_64x64.lib
	! cmp -s $(SRAM_LIB_DIR)/fakeregfile_64x64.lib $(REL17_SRAM_BAD)/changed/fakeregfile_64x64.lib
	cp $(SRAM_LIB_DIR)/fakeram_256x64.lib $(REL17_SRAM_BAD)/changed/
	cp $(SRAM_LIB_DIR)/fakeram_256x64.lib $(REL17_SRAM_BAD)/missing/
	for case in changed missing; do \
	  if $(REL17_SRAM_LEAKAGE) --lib-dir $(REL17_SRAM_BAD)/$$case; then \
	    echo "rel17-sram-leakage-bad: the $$case view was not caught"; exit 1; fi; \
	done; echo "rel17-sram-leakage-bad: both bad views failed, as they should"

# RELEASE 1.3 SOURCES
# The functional change of release 1.3 is a patch to copies of the RTL, the testbench and the model
# in build/eco/src; the project's own files stay release 1.2.1's.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)
	cp -r rtl tb model sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

.PHONY: eco-model-test eco-bench eco-bench-sim
eco-model-test: $(ECO_RTL_FILES)
	python3 $(ECO_SRC)/model/test_aru_model.py

eco-bench: $(ECO_RTL_FILES)
	signoff run signoff/aru_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

# The patched bench in the four-state simulator, with the run of the new register.
ECO_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
eco-bench-sim: $(ECO_RTL_FILES)
	$(MAKE) bench-sim VERIFY_DIR=build/eco/verify BENCH_TESTS="$(BENCH_TESTS) error_info" \
	  BENCH_FILES="$(SIM_MODELS) $(ECO_RTL_LIST) $(ECO_SRC)/tb/aru_tb.sv"

# SIGN-OFF
# make signoff builds and signs off release 1.4 from a clean checkout (signoff-r14), then release
# 1.4.1 from its routed layout (signoff-r141), then the 1.125 GHz grade, release 1.5 (signoff-r15),
# then the two-lane derivative, release 1.6 (signoff-r16).
# Releases 1.2.1 and 1.3 are rebuilt and signed off by make signoff-13, from the same sources.
# In each target synthesis and the layout must finish. The views, the sign-off run and the checks of
# our own then all run, so that one pass lists every miss, and the target fails if any of them failed.
GRT_LOG := $(FLOW_LOGS)/5_1_grt.log
CONGESTION_MAP := $(FLOW_DIR)/reports/asap7/aru/$(FLOW_VARIANT)/5_congestion_map.txt
# Release 1.2: at most a third of release 1.1's 5,125 hold cells (flow/backend_cells.py).
MAX_HOLD_CELLS := 1708

# The current parts, releases 1.5, 1.6 and 1.7. Releases 1.4 and 1.4.1 (signoff-r14, signoff-r141, the
# latter a metal change of the former's layout) and the earlier releases keep their targets, outside
# this one and CI; README.rst names the commit at which they last ran.
signoff:
	failed=; \
	$(MAKE) signoff-r15 || failed="$$failed release-1.5"; \
	$(MAKE) signoff-r16 || failed="$$failed release-1.6"; \
	$(MAKE) signoff-r17 || failed="$$failed release-1.7"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: releases 1.5, 1.6 and 1.7, every step ran and passed"

.PHONY: signoff-13
signoff-13:
	$(MAKE) layout
	failed=; \
	$(MAKE) views || failed="$$failed views"; \
	signoff run $(SIGNOFF_CONFIG) || failed="$$failed signoff"; \
	$(MAKE) views-check || failed="$$failed views-check"; \
	python3 flow/scan_shift_sim.py $(FLOW_RESULTS)/6_final.v $(FLOW_DIR)/scan_chains_final$(FLOW_SUFFIX).txt --work build/verify/scan \
	  || failed="$$failed scan-shift"; \
	python3 flow/check_floorplan.py $(FLOW_RESULTS)/6_final.def --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(FLOW_DIR)/scan_chains_final$(FLOW_SUFFIX).txt || failed="$$failed floorplan"; \
	python3 flow/check_targets.py $(FLOW_RESULTS)/6_final.def || failed="$$failed targets"; \
	python3 flow/backend_cells.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/1_2_yosys.v \
	  --max-hold-cells $(MAX_HOLD_CELLS) --json $(FLOW_DIR)/backend_cells.json || failed="$$failed hold-cells"; \
	python3 flow/congestion.py $(CONGESTION_MAP) --slice-limit 85 || failed="$$failed channel-slices"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	$(MAKE) sram-leakage || failed="$$failed sram-leakage"; \
	sed -n '/congestion_map.tcl/,$$p' $(GRT_LOG) | grep -x -E 'PASS|FAIL.*' | tail -1 | grep -qx PASS || failed="$$failed congestion"; \
	$(MAKE) signoff-eco || failed="$$failed release-1.3"; \
	if [ -n "$$failed" ]; then echo "make signoff-13: failed:$$failed"; exit 1; fi; \
	echo "make signoff-13: every step ran and passed; the sign-off verdicts are the command's own lines above"

# RELEASE 1.3
# The ECO of release 1.2.1's routed layout (tools/eco13.mk), its views, its own sign-off configuration
# and the own checks on it. The abstract's pins must equal release 1.2.1's.
ECO13_RESULTS := $(FLOW_DIR)/results/asap7/aru/eco13
ECO13_REPORTS := $(FLOW_DIR)/reports/asap7/aru/eco13
ECO13_VIEWS := build/views_eco13
ECO13_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# The layout picture of release 1.3 with the ECO's cells highlighted: runs/eco13_cells.png is written
# by this target, after eco-check has listed the cells, at 640 pixels wide with 256 colours.
.PHONY: eco-picture
eco-picture:
	test -s build/eco/check_cells.txt
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO13_RESULTS)/6_final.def FLOW_IMAGE=$(CURDIR)/build/eco/eco_cells.png \
	  ECO_CELLS=$(CURDIR)/build/eco/check_cells.txt $(GUI_EXE) -gui -no_splash $(CURDIR)/flow/eco_picture.tcl
	convert build/eco/eco_cells.png -strip -resize 640x -colors 256 PNG8:runs/eco13_cells.png

.PHONY: signoff-eco
signoff-eco:
	$(MAKE) eco-sources
	$(MAKE) eco-layout
	failed=; \
	$(MAKE) eco-model-test || failed="$$failed eco-model"; \
	$(MAKE) eco-bench-sim || failed="$$failed eco-bench-sim"; \
	$(MAKE) views FLOW_VARIANT=eco13 VIEWS_DIR=$(ECO13_VIEWS) || failed="$$failed eco-views"; \
	signoff run signoff/aru_eco.toml || failed="$$failed eco-signoff"; \
	$(MAKE) views-check FLOW_VARIANT=eco13 VIEWS_DIR=$(ECO13_VIEWS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/aru_eco/report.json \
	  || failed="$$failed eco-views-check"; \
	python3 flow/compare_lef_pins.py $(VIEWS_DIR)/aru.lef $(ECO13_VIEWS)/aru.lef || failed="$$failed eco-lef-pins"; \
	$(MAKE) eco-equiv || failed="$$failed eco-equiv"; \
	$(MAKE) eco-scan || failed="$$failed eco-scan-shift"; \
	$(MAKE) eco-check || failed="$$failed eco-check"; \
	python3 flow/check_floorplan.py $(ECO13_RESULTS)/6_final.def --netlist $(ECO13_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(FLOW_DIR)/scan_chains_final_eco13.txt \
	  || failed="$$failed eco-floorplan"; \
	python3 flow/check_targets.py $(ECO13_RESULTS)/6_final.def || failed="$$failed eco-targets"; \
	$(MAKE) eco-cells || failed="$$failed eco-hold-cells"; \
	python3 flow/congestion.py $(ECO13_REPORTS)/6_0_eco_congestion_map.txt --slice-limit 85 || failed="$$failed eco-congestion"; \
	$(MAKE) xcheck RTL_FILES="$(ECO13_FILES)" VERIFY_DIR=build/eco/verify || failed="$$failed eco-xcheck"; \
	$(MAKE) sram-leakage SRAM_NETLIST=build/eco/synth/aru.v || failed="$$failed eco-sram-leakage"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step ran and passed"

# RELEASE 1.4
# Release 1.3's function laid out anew by the full flow at the frozen outline, with spare cells and
# REVISION 3 on tie cells of its own. Its sources are release 1.3's patched copies with the patches in
# rel14/ (build/rel14/src); synthesis and the equivalence job are in tools/rel14.mk.
REL14_SRC := build/rel14/src
REL14_PATCHES := $(sort $(wildcard rel14/*.patch))
REL14_VARIANT := r14
REL14_RESULTS := $(FLOW_DIR)/results/asap7/aru/$(REL14_VARIANT)
REL14_REPORTS := $(FLOW_DIR)/reports/asap7/aru/$(REL14_VARIANT)
REL14_VIEWS := build/views_r14
REL14_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("rel14/design.json"))["files"]))')
REL14_SIM_MODELS = $(addprefix $(REL14_SRC)/,$(SIM_MODELS))
# The spare clusters' grid pitch (um) and the cells that every step must keep.
REL14_SPARE_GRID := 25 25
REL14_KEEP_CELLS := u_regs.g_revision*.u_tie_*
# The layout keeps release 1.2.1's frozen outline, which follows release 1.2.1's netlist.
REL14_FLOW_ARGS = FLOW_VARIANT=$(REL14_VARIANT) FLOW_NETLIST=$(CURDIR)/$(REL14_SYNTH_DIR)/aru.v \
  OUTLINE_NETLIST=$(CURDIR)/$(SYNTH_DIR)/aru.v 'SPARE_GRID=$(REL14_SPARE_GRID)' 'KEEP_CELLS=$(REL14_KEEP_CELLS)'

$(REL14_RTL_FILES) &: $(ECO_RTL_FILES) $(REL14_PATCHES)
	$(MAKE) rel14-sources

.PHONY: rel14-sources rel14-bench rel14-bench-sim rel14-layout rel14-place rel14-spares rel14-spares-bad rel14-picture signoff-r14

rel14-sources: $(ECO_RTL_FILES)
	rm -rf $(REL14_SRC); mkdir -p $(REL14_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/sim $(REL14_SRC)/
	for patch in $(REL14_PATCHES); do patch -s -p1 -d $(REL14_SRC) < $$patch || exit 1; done

rel14-bench: $(REL14_RTL_FILES)
	signoff run signoff/aru_r14.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r14_bench

# The patched bench in the four-state simulator, with the tie cells' models of the patched copy.
rel14-bench-sim: $(REL14_RTL_FILES)
	$(MAKE) bench-sim VERIFY_DIR=build/rel14/verify BENCH_TESTS="$(BENCH_TESTS) error_info" \
	  BENCH_FILES="$(REL14_SIM_MODELS) $(REL14_RTL_LIST) $(REL14_SRC)/tb/aru_tb.sv"

rel14-layout: $(REL14_SYNTH_DIR)/aru.v $(SYNTH_DIR)/aru.v
	$(MAKE) layout $(REL14_FLOW_ARGS)

rel14-place: $(REL14_SYNTH_DIR)/aru.v $(SYNTH_DIR)/aru.v
	$(MAKE) place $(REL14_FLOW_ARGS)

# SPARES
# The spare list (name, kind, cell, place) beside the layout, for an ECO to read, and the check of the
# clusters: every kind in each, their ties and open outputs, at least 1% of the placed cells, and no
# placed standard cell further than 25 um from a cluster. rel14-spares-bad gives the check a layout
# with one cluster taken out and one with a spare's input on a logic net, and passes only if both fail.
REL14_SPARES := $(REL14_RESULTS)/spares.csv
rel14-spares:
	python3 flow/check_spares.py $(REL14_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --list $(REL14_SPARES) --max-distance 25 --min-share 1.0 --revision

rel14-spares-bad:
	rm -rf build/rel14/spares_bad; mkdir -p build/rel14/spares_bad
	python3 flow/check_spares.py $(REL14_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --write-bad build/rel14/spares_bad
	for case in "clusters_removed:FAIL largest distance" "input_on_logic:FAIL unused spares"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if python3 flow/check_spares.py build/rel14/spares_bad/$$name.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	    --max-distance 25 --min-share 1.0 > build/rel14/spares_bad/$$name.log 2>&1; then \
	    echo "rel14-spares-bad: $$name was not caught"; exit 1; fi; \
	  grep "^$$expected" build/rel14/spares_bad/$$name.log || { echo "rel14-spares-bad: $$name failed otherwise"; exit 1; }; \
	done; echo "rel14-spares-bad: both bad layouts failed, as they should"

# The layout picture of release 1.4, written by this target as runs/release14_layout.png: the whole
# layout with the spare clusters marked (left), and a detail of 12 by 12 um around the REVISION tie
# cells, marked in a second colour (right), each 640 pixels high with 256 colours.
rel14-picture:
	test -s $(REL14_SPARES)
	mkdir -p build/rel14/picture
	grep -v '^#' $(REL14_SPARES) | cut -d' ' -f1 > build/rel14/picture/spares.txt
	grep -o 'u_regs[.]g_revision[^ ]*u_tie_[a-z]*' $(REL14_RESULTS)/6_final.def | sort -u > build/rel14/picture/ties.txt
	test `wc -l < build/rel14/picture/ties.txt` = 16
	area=`python3 flow/check_spares.py $(REL14_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef --revision \
	  | sed -n 's/.*REVISION bit .*at (\([0-9.]*\), \([0-9.]*\)).*/\1 \2/p' \
	  | awk '{x+=$$1; y+=$$2; n++} END {if (n) printf "%.1f %.1f %.1f %.1f", x/n-6, y/n-6, x/n+6, y/n+6}'`; \
	test -n "$$area" && \
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(REL14_RESULTS)/6_final.def \
	  FLOW_IMAGE=$(CURDIR)/build/rel14/picture/whole.png ECO_CELLS=$(CURDIR)/build/rel14/picture/spares.txt \
	  MARK_CELLS=$(CURDIR)/build/rel14/picture/ties.txt $(GUI_EXE) -gui -no_splash $(CURDIR)/flow/eco_picture.tcl && \
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(REL14_RESULTS)/6_final.def FLOW_IMAGE=$(CURDIR)/build/rel14/picture/ties.png \
	  ECO_CELLS=$(CURDIR)/build/rel14/picture/spares.txt MARK_CELLS=$(CURDIR)/build/rel14/picture/ties.txt \
	  PICTURE_AREA="$$area" PICTURE_RESOLUTION=0.02 $(GUI_EXE) -gui -no_splash $(CURDIR)/flow/eco_picture.tcl
	convert build/rel14/picture/whole.png -resize x640 build/rel14/picture/whole_640.png
	convert build/rel14/picture/ties.png -resize x640 build/rel14/picture/ties_640.png
	convert build/rel14/picture/whole_640.png build/rel14/picture/ties_640.png +append -strip -colors 256 \
	  PNG8:runs/release14_layout.png

# Release 1.4's views, sign-off and own checks. Release 1.2.1's abstract is written from its own
# layout for the comparison of pins.
BASE_LEF_DIR := build/views_base_lef
.PHONY: base-lef
base-lef:
	$(MAKE) layout
	rm -rf $(BASE_LEF_DIR); mkdir -p $(BASE_LEF_DIR)
	VIEWS_CORNER=SS VIEWS_ABSTRACT=1 VIEWS_DEF=$(FLOW_DIR)/results/asap7/aru/base/6_final.def VIEWS_DIR=$(abspath $(BASE_LEF_DIR)) \
	  timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/views.tcl > $(BASE_LEF_DIR)/views_ss.log 2>&1
	test -s $(BASE_LEF_DIR)/aru.lef

REL14_CHAINS := $(FLOW_DIR)/scan_chains_final_$(REL14_VARIANT).txt
signoff-r14:
	$(MAKE) rel14-layout
	failed=; \
	$(MAKE) base-lef || failed="$$failed base-lef"; \
	python3 $(REL14_SRC)/model/test_aru_model.py || failed="$$failed r14-model"; \
	$(MAKE) rel14-bench-sim || failed="$$failed r14-bench-sim"; \
	$(MAKE) views FLOW_VARIANT=$(REL14_VARIANT) VIEWS_DIR=$(REL14_VIEWS) || failed="$$failed r14-views"; \
	signoff run signoff/aru_r14.toml || failed="$$failed r14-signoff"; \
	$(MAKE) views-check FLOW_VARIANT=$(REL14_VARIANT) VIEWS_DIR=$(REL14_VIEWS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/aru_r14/report.json \
	  || failed="$$failed r14-views-check"; \
	python3 flow/compare_lef_pins.py $(BASE_LEF_DIR)/aru.lef $(REL14_VIEWS)/aru.lef || failed="$$failed r14-lef-pins"; \
	$(MAKE) rel14-equiv || failed="$$failed r14-equiv"; \
	python3 flow/scan_shift_sim.py $(REL14_RESULTS)/6_final.v $(REL14_CHAINS) --work build/rel14/scan --spares spare_ \
	  || failed="$$failed r14-scan-shift"; \
	python3 flow/check_floorplan.py $(REL14_RESULTS)/6_final.def --netlist $(REL14_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(REL14_CHAINS) --spares spare_ || failed="$$failed r14-floorplan"; \
	python3 flow/check_targets.py $(REL14_RESULTS)/6_final.def || failed="$$failed r14-targets"; \
	python3 flow/backend_cells.py $(REL14_RESULTS)/6_final.def $(REL14_RESULTS)/6_final.v $(REL14_RESULTS)/1_2_yosys.v \
	  --max-hold-cells $(MAX_HOLD_CELLS) --json build/rel14/backend_cells.json || failed="$$failed r14-hold-cells"; \
	python3 flow/congestion.py $(REL14_REPORTS)/5_congestion_map.txt --slice-limit 85 || failed="$$failed r14-channel-slices"; \
	sed -n '/congestion_map.tcl/,$$p' $(FLOW_DIR)/logs/asap7/aru/$(REL14_VARIANT)/5_1_grt.log | grep -x -E 'PASS|FAIL.*' | tail -1 \
	  | grep -qx PASS || failed="$$failed r14-congestion"; \
	$(MAKE) xcheck VERIFY_DIR=build/rel14/verify XCHECK_FILES="$(REL14_SIM_MODELS) $(REL14_RTL_LIST) tb/aru_xcheck_tb.sv" \
	  || failed="$$failed r14-xcheck"; \
	$(MAKE) sram-leakage SRAM_NETLIST=$(REL14_SYNTH_DIR)/aru.v || failed="$$failed r14-sram-leakage"; \
	$(MAKE) rel14-spares || failed="$$failed r14-spares"; \
	$(MAKE) rel14-spares-bad || failed="$$failed r14-spares-bad"; \
	if [ -n "$$failed" ]; then echo "make signoff-r14: failed:$$failed"; exit 1; fi; \
	echo "make signoff-r14: every step ran and passed; the sign-off verdict is the command's own line above"

# RELEASE 1.4.1
# A metal-only ECO of release 1.4's routed layout: ERROR_INFO[3] MULTIPLE from spare cells and
# REVISION 4 by moving tie connections (doc/eco_141.rst). Its sources are release 1.4's copies with
# the patches in rel141/; the change and the layout steps are in tools/rel141.mk.
REL141_PATCHES := $(sort $(wildcard rel141/*.patch))
REL141_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("rel141/design.json"))["files"]))')
REL141_SIM_MODELS = $(addprefix $(REL141_SRC)/,$(SIM_MODELS))
REL141_VIEWS := build/views_r141
REL141_CHAINS := $(FLOW_DIR)/scan_chains_final_$(REL141_VARIANT).txt

$(REL141_RTL_FILES) &: $(REL14_RTL_FILES) $(REL141_PATCHES)
	$(MAKE) rel141-sources

.PHONY: rel141-sources rel141-bench rel141-bench-sim rel141-spares rel141-picture signoff-r141

rel141-sources: $(REL14_RTL_FILES)
	rm -rf $(REL141_SRC); mkdir -p $(REL141_SRC)
	cp -r $(REL14_SRC)/rtl $(REL14_SRC)/tb $(REL14_SRC)/model $(REL14_SRC)/sim $(REL141_SRC)/
	for patch in $(REL141_PATCHES); do patch -s -p1 -d $(REL141_SRC) < $$patch || exit 1; done

rel141-bench: $(REL141_RTL_FILES)
	signoff run signoff/aru_r141.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r141_bench

# Release 1.4.1's layout is release 1.4's with a metal change, so its early check reads release 1.4's
# placed layout, which CI builds for it. On the synthesized netlist, before the scan stitch, the
# exceptions on scan_in match no path.
.PHONY: rel141-ci rel141-early
rel141-ci: $(REL141_RTL_FILES)
	signoff run signoff/aru_r141.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/r141_ci

rel141-early:
	$(MAKE) rel14-place
	signoff run signoff/aru_r141.toml --early $(FLOW_DIR)/aru_placed_$(REL14_VARIANT).def --out $(SIGNOFF_OUT)/r141_early

rel141-bench-sim: $(REL141_RTL_FILES)
	$(MAKE) bench-sim VERIFY_DIR=build/rel141/verify BENCH_TESTS="$(BENCH_TESTS) error_info multiple" \
	  BENCH_FILES="$(REL141_SIM_MODELS) $(REL141_RTL_LIST) $(REL141_SRC)/tb/aru_tb.sv"

# The spares of the ECO layout: those that the change used are left out of the tie check, the rest
# must still be tied, and the clusters, share and distance stand as in release 1.4.
rel141-spares:
	python3 flow/check_spares.py $(REL141_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --used $(REL141_BUILD)/spares_used.txt --max-distance 25 --min-share 1.0 --revision

# The layout picture of release 1.4.1, written by this target as runs/release141_layout.png: the
# spares that the change used (first colour), the REVISION ties (second colour) and the nets that
# the change routed again (third colour) on the layout.
rel141-picture:
	test -s $(REL141_BUILD)/spares_used.txt
	mkdir -p build/rel141/picture
	grep -o 'u_regs[.]g_revision[^ ]*u_tie_[a-z]*' $(REL141_RESULTS)/6_final.def | sort -u > build/rel141/picture/ties.txt
	sed 's/\([][]\)/\\\1/g' $(REL141_RESULTS)/6_0_eco_nets.txt > build/rel141/picture/nets.txt
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(REL141_RESULTS)/6_final.def \
	  FLOW_IMAGE=$(CURDIR)/build/rel141/picture/whole.png ECO_CELLS=$(CURDIR)/$(REL141_BUILD)/spares_used.txt \
	  MARK_CELLS=$(CURDIR)/build/rel141/picture/ties.txt MARK_NETS=$(CURDIR)/build/rel141/picture/nets.txt \
	  $(GUI_EXE) -gui -no_splash $(CURDIR)/flow/eco_picture.tcl
	convert build/rel141/picture/whole.png -strip -resize x800 -colors 256 PNG8:runs/release141_layout.png

# Release 1.4.1's views, sign-off and own checks, after release 1.4's.
signoff-r141:
	$(MAKE) rel141-sources
	$(MAKE) rel141-layout
	failed=; \
	python3 $(REL141_SRC)/model/test_aru_model.py || failed="$$failed r141-model"; \
	$(MAKE) rel141-bench-sim || failed="$$failed r141-bench-sim"; \
	$(MAKE) views FLOW_VARIANT=$(REL141_VARIANT) VIEWS_DIR=$(REL141_VIEWS) || failed="$$failed r141-views"; \
	signoff run signoff/aru_r141.toml || failed="$$failed r141-signoff"; \
	$(MAKE) views-check FLOW_VARIANT=$(REL141_VARIANT) VIEWS_DIR=$(REL141_VIEWS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/aru_r141/report.json \
	  || failed="$$failed r141-views-check"; \
	python3 flow/compare_lef_pins.py $(REL14_VIEWS)/aru.lef $(REL141_VIEWS)/aru.lef || failed="$$failed r141-lef-pins"; \
	$(MAKE) rel141-equiv || failed="$$failed r141-equiv"; \
	cp $(REL14_CHAINS) $(REL141_CHAINS); \
	python3 flow/scan_shift_sim.py $(REL141_RESULTS)/6_final.v $(REL141_CHAINS) --work build/rel141/scan --spares spare_ \
	  || failed="$$failed r141-scan-shift"; \
	python3 flow/check_floorplan.py $(REL141_RESULTS)/6_final.def --netlist $(REL14_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(REL141_CHAINS) --spares spare_ || failed="$$failed r141-floorplan"; \
	python3 flow/check_targets.py $(REL141_RESULTS)/6_final.def || failed="$$failed r141-targets"; \
	python3 flow/backend_cells.py $(REL141_RESULTS)/6_final.def $(REL141_RESULTS)/6_final.v $(REL14_RESULTS)/1_2_yosys.v \
	  --max-hold-cells $(MAX_HOLD_CELLS) --json build/rel141/backend_cells.json || failed="$$failed r141-hold-cells"; \
	python3 flow/congestion.py $(FLOW_DIR)/reports/asap7/aru/$(REL141_VARIANT)/6_0_eco_congestion_map.txt --slice-limit 85 \
	  || failed="$$failed r141-channel-slices"; \
	$(MAKE) xcheck VERIFY_DIR=build/rel141/verify XCHECK_FILES="$(REL141_SIM_MODELS) $(REL141_RTL_LIST) tb/aru_xcheck_tb.sv" \
	  || failed="$$failed r141-xcheck"; \
	$(MAKE) sram-leakage SRAM_NETLIST=$(REL141_SYNTH_DIR)/aru.v || failed="$$failed r141-sram-leakage"; \
	$(MAKE) rel141-spares || failed="$$failed r141-spares"; \
	if [ -n "$$failed" ]; then echo "make signoff-r141: failed:$$failed"; exit 1; fi; \
	echo "make signoff-r141: every step ran and passed; the sign-off verdict is the command's own line above"

# FIXES OF THE CURRENT PARTS
# Releases 1.5, 1.6 and 1.7 take the patches in fixes/ after their own, in name order. fixes/rtl.patch:
# the AHB slave serves a transfer at the first clk_fab edge after a fab reset, and BASE_TAG is loaded
# only once the last merged head has left the egress. fixes/rtl_first_read.patch: a read at that edge
# returns what CTRL and BASE_TAG hold after it, also after a fab reset of two cycles. The bench runs
# that show them are in fixes/tb*.patch.
FIXES_PATCHES := $(sort $(wildcard fixes/*.patch))

# The current parts are laid out with four threads, at which each layout repeats exactly, and so does
# its record; at another thread count the layout differs.
PART_FLOW_THREADS := 4
FIXES_RTL_FIRST := fixes/rtl.patch
FIXES_BENCH_PATCHES := $(filter fixes/tb%.patch,$(FIXES_PATCHES))
FIXES_BENCH_TESTS := fab_first base_hold fab_values

# Each part's sources as released, before the fixes, and with fixes/rtl.patch alone, each with the
# fixes' bench runs, which must fail on them (make fixes-before). Release 1.6 keeps the outline that
# its released netlist gives.
FIXES_BEFORE := build/fixes
FIXES_BEFORE_LIST := $(FIXES_BEFORE)/sources.txt

$(FIXES_BEFORE_LIST): $(REL141_RTL_FILES) $(wildcard rel15/*.patch rel16/*.patch rel17/*.patch) $(FIXES_RTL_FIRST) $(FIXES_BENCH_PATCHES)
	rm -rf $(FIXES_BEFORE)/rel15 $(FIXES_BEFORE)/rel16 $(FIXES_BEFORE)/rel17 $(FIXES_BEFORE)/first
	for part in rel15 rel16 rel17; do \
	  for tree in $(FIXES_BEFORE)/$$part $(FIXES_BEFORE)/first/$$part; do \
	    mkdir -p $$tree/src; \
	    cp -r $(REL141_SRC)/rtl $(REL141_SRC)/tb $(REL141_SRC)/model $(REL141_SRC)/sim $$tree/src/; \
	    fixes="$(FIXES_BENCH_PATCHES)"; [ $$tree = $(FIXES_BEFORE)/$$part ] || fixes="$(FIXES_RTL_FIRST) $$fixes"; \
	    for patch in $$(ls $$part/*.patch 2>/dev/null | sort) $$fixes; do \
	      patch -s -p1 -d $$tree/src < $$patch || exit 1; \
	    done; \
	  done; \
	done
	cd $(FIXES_BEFORE) && find rel15 rel16 rel17 first -type f | sort > sources.txt


# SYNCHRONIZER MTBF
# The estimates of the specification's Synchronizer MTBF, from each current part's routed netlist and
# SS parasitics in its views (make signoff-r15, -r16 and -r17 write them).
.PHONY: mtbf
mtbf:
	mkdir -p build/mtbf
	failed=; \
	for part in "r15 aru_1125_func 888.888 fakeram7_128x64" "r16 aru_func 941.176 fakeram7_128x64" \
	  "r17 aru_func 941.176 fakeregfile_64x64"; do \
	  set -- $$part; \
	  SYNC_NETLIST=build/views_$$1/aru.v SYNC_SDC=constraints/$$2.sdc SYNC_SPEF=build/views_$$1/aru_ss.spef \
	    SYNC_REPORT=build/mtbf/$$1.tsv MACRO_NAMES="fakeram_256x64 $$4" \
	    timeout 900 openroad -no_init -no_splash -exit flow/sync_timing.tcl > build/mtbf/$$1.log 2>&1 \
	    || { failed="$$failed $$1"; continue; }; \
	  echo "$$1:"; python3 flow/sync_mtbf.py build/mtbf/$$1.tsv --core-period-ps $$3 || failed="$$failed $$1"; \
	done; \
	if [ -n "$$failed" ]; then echo "make mtbf: failed:$$failed"; exit 1; fi

# RELEASE 1.5, THE 1.125 GHZ GRADE
# Release 1.4.1's function laid out anew by the full flow at 888.888 ps, at the frozen outline and
# pins, with spare cells and the REVISION ties. Its sources are release 1.4.1's copies with the
# patches in rel15/; synthesis and the equivalence job are in tools/rel15.mk, and the grade's flow
# settings in flow/grade_1125.mk.
REL15_SRC := build/rel15/src
REL15_PATCHES := $(sort $(wildcard rel15/*.patch))
REL15_VARIANT := r15
REL15_RESULTS := $(FLOW_DIR)/results/asap7/aru/$(REL15_VARIANT)
REL15_REPORTS := $(FLOW_DIR)/reports/asap7/aru/$(REL15_VARIANT)
REL15_VIEWS := build/views_r15
REL15_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("rel15/design.json"))["files"]))')
REL15_SIM_MODELS = $(addprefix $(REL15_SRC)/,$(SIM_MODELS))
REL15_CHAINS := $(FLOW_DIR)/scan_chains_final_$(REL15_VARIANT).txt
REL15_SPARES := $(REL15_RESULTS)/spares.csv
REL15_FLOW_ARGS = FLOW_VARIANT=$(REL15_VARIANT) FLOW_NETLIST=$(CURDIR)/$(REL15_SYNTH_DIR)/aru.v \
  FLOW_FUNC_SDC=$(CURDIR)/$(REL15_FUNC_SDC) FLOW_GRADE=1125 OUTLINE_NETLIST=$(CURDIR)/$(SYNTH_DIR)/aru.v \
  'SPARE_GRID=$(REL14_SPARE_GRID)' 'KEEP_CELLS=$(REL14_KEEP_CELLS)' FLOW_THREADS=$(PART_FLOW_THREADS)

$(REL15_RTL_FILES) &: $(REL141_RTL_FILES) $(REL15_PATCHES) $(FIXES_PATCHES)
	$(MAKE) rel15-sources

.PHONY: rel15-sources rel15-bench rel15-bench-sim rel15-place rel15-layout rel15-paths rel15-spares rel15-picture

rel15-sources: $(REL141_RTL_FILES)
	rm -rf $(REL15_SRC); mkdir -p $(REL15_SRC)
	cp -r $(REL141_SRC)/rtl $(REL141_SRC)/tb $(REL141_SRC)/model $(REL141_SRC)/sim $(REL15_SRC)/
	for patch in $(REL15_PATCHES) $(FIXES_PATCHES); do patch -s -p1 -d $(REL15_SRC) < $$patch || exit 1; done

rel15-bench: $(REL15_RTL_FILES)
	signoff run signoff/aru_1125.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r15_bench

rel15-bench-sim: $(REL15_RTL_FILES)
	$(MAKE) bench-sim VERIFY_DIR=build/rel15/verify BENCH_TESTS="$(BENCH_TESTS) error_info multiple $(FIXES_BENCH_TESTS)" \
	  BENCH_FILES="$(REL15_SIM_MODELS) $(REL15_RTL_LIST) $(REL15_SRC)/tb/aru_tb.sv"

rel15-place: $(REL15_SYNTH_DIR)/aru.v $(SYNTH_DIR)/aru.v
	$(MAKE) place $(REL15_FLOW_ARGS)

# CI on the grade: the sign-off subset, and the placed layout's constraints, floorplan, spares' keep-outs,
# early check and equivalence.
.PHONY: rel15-ci rel15-flow-check rel15-floorplan-check rel15-equiv-placed rel15-early
rel15-ci: $(REL15_RTL_FILES)
	signoff run signoff/aru_1125.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/r15_ci

rel15-flow-check:
	$(MAKE) -f tools/tools.mk flow-check $(REL15_FLOW_ARGS) CHECK_SPARES=spare_

rel15-floorplan-check:
	python3 flow/check_floorplan.py $(FLOW_DIR)/aru_placed_$(REL15_VARIANT).def --netlist $(REL15_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(FLOW_DIR)/scan_chains_$(REL15_VARIANT).txt --spares spare_

rel15-equiv-placed:
	$(MAKE) -f tools/tools.mk placed-netlist $(REL15_FLOW_ARGS)
	$(MAKE) rel15-equiv REL15_EQUIV_NETLIST=$(FLOW_DIR)/aru_placed_$(REL15_VARIANT).v

rel15-early:
	signoff run signoff/aru_1125.toml --early $(FLOW_DIR)/aru_placed_$(REL15_VARIANT).def --out $(SIGNOFF_OUT)/r15_early

rel15-layout: $(REL15_SYNTH_DIR)/aru.v $(SYNTH_DIR)/aru.v
	$(MAKE) layout $(REL15_FLOW_ARGS)

# The worst setup path of each class at a stage (PATH_STAGE=3_place, 4_cts or 5_1_grt).
rel15-paths:
	$(MAKE) -f tools/tools.mk path-classes $(REL15_FLOW_ARGS)

rel15-spares:
	python3 flow/check_spares.py $(REL15_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --list $(REL15_SPARES) --max-distance 25 --min-share 1.0 --revision

# The layout picture of release 1.5, written by this target as runs/release15_layout.png: the routed
# layout that make rel15-layout draws, 640 pixels wide with 256 colours.
rel15-picture:
	test -f $(FLOW_DIR)/aru_routed_$(REL15_VARIANT).png
	convert $(FLOW_DIR)/aru_routed_$(REL15_VARIANT).png -strip -resize 640x -colors 256 PNG8:runs/release15_layout.png

# The grade's views, sign-off and own checks, after release 1.4.1's. The abstract's pins must equal
# release 1.2.1's.
.PHONY: signoff-r15
signoff-r15:
	$(MAKE) rel15-sources
	$(MAKE) rel15-layout
	failed=; \
	test -s $(BASE_LEF_DIR)/aru.lef || $(MAKE) base-lef || failed="$$failed base-lef"; \
	python3 $(REL15_SRC)/model/test_aru_model.py || failed="$$failed r15-model"; \
	$(MAKE) rel15-bench-sim || failed="$$failed r15-bench-sim"; \
	$(MAKE) views FLOW_VARIANT=$(REL15_VARIANT) VIEWS_DIR=$(REL15_VIEWS) VIEWS_FUNC_SDC=$(REL15_FUNC_SDC) \
	  || failed="$$failed r15-views"; \
	signoff run signoff/aru_1125.toml || failed="$$failed r15-signoff"; \
	$(MAKE) views-check FLOW_VARIANT=$(REL15_VARIANT) VIEWS_DIR=$(REL15_VIEWS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/aru_1125/report.json \
	  || failed="$$failed r15-views-check"; \
	python3 flow/compare_lef_pins.py $(BASE_LEF_DIR)/aru.lef $(REL15_VIEWS)/aru.lef || failed="$$failed r15-lef-pins"; \
	$(MAKE) rel15-equiv || failed="$$failed r15-equiv"; \
	python3 flow/scan_shift_sim.py $(REL15_RESULTS)/6_final.v $(REL15_CHAINS) --work build/rel15/scan --spares spare_ \
	  || failed="$$failed r15-scan-shift"; \
	python3 flow/check_floorplan.py $(REL15_RESULTS)/6_final.def --netlist $(REL15_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(REL15_CHAINS) --spares spare_ || failed="$$failed r15-floorplan"; \
	python3 flow/check_targets.py $(REL15_RESULTS)/6_final.def || failed="$$failed r15-targets"; \
	python3 flow/backend_cells.py $(REL15_RESULTS)/6_final.def $(REL15_RESULTS)/6_final.v $(REL15_RESULTS)/1_2_yosys.v \
	  --max-hold-cells $(MAX_HOLD_CELLS) --json build/rel15/backend_cells.json || failed="$$failed r15-hold-cells"; \
	python3 flow/congestion.py $(REL15_REPORTS)/5_congestion_map.txt --slice-limit 85 || failed="$$failed r15-channel-slices"; \
	sed -n '/congestion_map.tcl/,$$p' $(FLOW_DIR)/logs/asap7/aru/$(REL15_VARIANT)/5_1_grt.log | grep -x -E 'PASS|FAIL.*' | tail -1 \
	  | grep -qx PASS || failed="$$failed r15-congestion"; \
	$(MAKE) xcheck VERIFY_DIR=build/rel15/verify XCHECK_FILES="$(REL15_SIM_MODELS) $(REL15_RTL_LIST) tb/aru_xcheck_tb.sv" \
	  || failed="$$failed r15-xcheck"; \
	$(MAKE) sram-leakage SRAM_NETLIST=$(REL15_SYNTH_DIR)/aru.v || failed="$$failed r15-sram-leakage"; \
	$(MAKE) rel15-spares || failed="$$failed r15-spares"; \
	if [ -n "$$failed" ]; then echo "make signoff-r15: failed:$$failed"; exit 1; fi; \
	echo "make signoff-r15: every step ran and passed; the sign-off verdict is the command's own line above"

# RELEASE 1.6, THE TWO-LANE DERIVATIVE
# Release 1.4.1's function with LANES = 2, laid out by the full flow on an outline that its own
# netlist gives. Its sources are release 1.4.1's copies with the patches in rel16/; synthesis and the
# equivalence job are in tools/rel16.mk, and the derivative's flow settings in flow/derivative_l2.mk.
REL16_SRC := build/rel16/src
REL16_PATCHES := $(sort $(wildcard rel16/*.patch))
REL16_VARIANT ?= r16
REL16_RESULTS := $(FLOW_DIR)/results/asap7/aru/$(REL16_VARIANT)
REL16_REPORTS := $(FLOW_DIR)/reports/asap7/aru/$(REL16_VARIANT)
REL16_VIEWS := build/views_r16
REL16_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("rel16/design.json"))["files"]))')
REL16_SIM_MODELS = $(addprefix $(REL16_SRC)/,$(SIM_MODELS))
REL16_CHAINS := $(FLOW_DIR)/scan_chains_final_$(REL16_VARIANT).txt
REL16_SPARES := $(REL16_RESULTS)/spares.csv
REL16_OUTLINE := $(FLOW_DIR)/outline_$(REL16_VARIANT).mk
# The spare grid's rows are 22 um apart. The core's centre row lies in the bank channel's band, and on
# release 1.4's 25 um grid its cluster there moved more than half a pitch and was dropped, which left a
# cell in the band 25.7 um from the nearest cluster (run r16-3).
REL16_SPARE_GRID := 25 22
REL16_FLOW_ARGS = FLOW_VARIANT=$(REL16_VARIANT) FLOW_NETLIST=$(CURDIR)/$(REL16_SYNTH_DIR)/aru.v \
  FLOW_DERIVATIVE=l2 FLOW_OUTLINE_FILE=$(REL16_OUTLINE) OUTLINE_NETLIST=$(CURDIR)/$(REL16_OUTLINE_NETLIST) \
  'SPARE_GRID=$(REL16_SPARE_GRID)' 'KEEP_CELLS=$(REL14_KEEP_CELLS)' FLOW_THREADS=$(PART_FLOW_THREADS)

$(REL16_RTL_FILES) &: $(REL141_RTL_FILES) $(REL16_PATCHES) $(FIXES_PATCHES)
	$(MAKE) rel16-sources

.PHONY: rel16-sources rel16-bench rel16-bench-sim rel16-place rel16-layout rel16-paths rel16-spares rel16-picture

rel16-sources: $(REL141_RTL_FILES)
	rm -rf $(REL16_SRC); mkdir -p $(REL16_SRC)
	cp -r $(REL141_SRC)/rtl $(REL141_SRC)/tb $(REL141_SRC)/model $(REL141_SRC)/sim $(REL16_SRC)/
	for patch in $(REL16_PATCHES) $(FIXES_PATCHES); do patch -s -p1 -d $(REL16_SRC) < $$patch || exit 1; done
	grep -q 'parameter int LANES = 2' $(REL16_SRC)/rtl/aru.sv

rel16-bench: $(REL16_RTL_FILES)
	signoff run signoff/aru_l2.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r16_bench

rel16-place: $(REL16_SYNTH_DIR)/aru.v $(REL16_OUTLINE_NETLIST)
	$(MAKE) place $(REL16_FLOW_ARGS)

rel16-layout: $(REL16_SYNTH_DIR)/aru.v $(REL16_OUTLINE_NETLIST)
	$(MAKE) layout $(REL16_FLOW_ARGS)

rel16-bench-sim: $(REL16_RTL_FILES)
	$(MAKE) bench-sim VERIFY_DIR=build/rel16/verify BENCH_TESTS="$(BENCH_TESTS) error_info multiple $(FIXES_BENCH_TESTS)" \
	  BENCH_PLUSARGS=+lanes=2 \
	  BENCH_FILES="$(REL16_SIM_MODELS) $(REL16_RTL_LIST) $(REL16_SRC)/tb/aru_tb.sv"

# CI on the derivative: the sign-off subset, and the placed layout's constraints, floorplan, spares'
# keep-outs, early check and equivalence.
.PHONY: rel16-ci rel16-flow-check rel16-floorplan-check rel16-equiv-placed rel16-early
rel16-ci: $(REL16_RTL_FILES)
	signoff run signoff/aru_l2.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/r16_ci

rel16-flow-check:
	$(MAKE) -f tools/tools.mk flow-check $(REL16_FLOW_ARGS) CHECK_SPARES=spare_

rel16-floorplan-check:
	python3 flow/check_floorplan.py $(FLOW_DIR)/aru_placed_$(REL16_VARIANT).def --netlist $(REL16_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(REL16_OUTLINE) --chains $(FLOW_DIR)/scan_chains_$(REL16_VARIANT).txt --spares spare_

rel16-equiv-placed:
	$(MAKE) -f tools/tools.mk placed-netlist $(REL16_FLOW_ARGS)
	$(MAKE) rel16-equiv REL16_EQUIV_NETLIST=$(FLOW_DIR)/aru_placed_$(REL16_VARIANT).v

rel16-early:
	signoff run signoff/aru_l2.toml --early $(FLOW_DIR)/aru_placed_$(REL16_VARIANT).def --out $(SIGNOFF_OUT)/r16_early

# Any stage of the flow on the derivative, such as rel16-flow-grt.
rel16-flow-%: $(REL16_SYNTH_DIR)/aru.v $(REL16_OUTLINE_NETLIST)
	$(MAKE) flow-$* $(REL16_FLOW_ARGS)

# The worst setup path of each class at a stage (PATH_STAGE=3_place, 4_cts or 5_1_grt).
rel16-paths:
	$(MAKE) -f tools/tools.mk path-classes $(REL16_FLOW_ARGS)


# ABSTRACT PIN ORDER
# An outline of another size moves the pins, so a derivative's abstract is held to release 1.2.1's
# by name, direction, use, layer, width, edge and order along the edge (compare_lef_pins.py --order).
# lef-order-bad passes only if the unchanged pair passes and a copy of the new abstract with two
# neighbouring west pins swapped fails on one of them.
LEF_ORDER_REF ?= $(BASE_LEF_DIR)/aru.lef
LEF_ORDER_NEW ?= $(REL16_VIEWS)/aru.lef
LEF_ORDER_BAD := build/lef_order_bad
.PHONY: lef-order-bad
lef-order-bad:
	rm -rf $(LEF_ORDER_BAD); mkdir -p $(LEF_ORDER_BAD)
	python3 flow/compare_lef_pins.py --order $(LEF_ORDER_REF) $(LEF_ORDER_NEW)
	python3 flow/compare_lef_pins.py --write-swapped $(LEF_ORDER_BAD)/aru.lef $(LEF_ORDER_NEW) | tee $(LEF_ORDER_BAD)/swap.txt
	set -- $$(sed -n 's/.* has \(.*\) and \(.*\) swapped on the west edge$$/\1 \2/p' $(LEF_ORDER_BAD)/swap.txt); \
	test $$# = 2 || { echo "lef-order-bad: no swapped pair"; exit 1; }; \
	if python3 flow/compare_lef_pins.py --order $(LEF_ORDER_REF) $(LEF_ORDER_BAD)/aru.lef > $(LEF_ORDER_BAD)/order.txt; then \
	  cat $(LEF_ORDER_BAD)/order.txt; echo "lef-order-bad: the swapped pins were not caught"; exit 1; fi; \
	cat $(LEF_ORDER_BAD)/order.txt; \
	grep -q -F -e "$$1: " -e "$$2: " $(LEF_ORDER_BAD)/order.txt || { echo "lef-order-bad: the failure names neither $$1 nor $$2"; exit 1; }; \
	echo "lef-order-bad: the swapped pins failed, as they should"

rel16-spares:
	python3 flow/check_spares.py $(REL16_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --list $(REL16_SPARES) --max-distance 25 --min-share 1.0 --revision

# What fills the bank channel, by kind and layer, in the routed layout and in the band where banks 1
# and 5 meet banks 2 and 6.
.PHONY: rel16-channel-nets
rel16-channel-nets:
	python3 flow/channel_nets.py $(REL16_RESULTS)/6_final.def --report build/rel16/channel_nets.txt
	python3 flow/channel_nets.py $(REL16_RESULTS)/6_final.def --slice 79 108 --report build/rel16/channel_nets_band.txt

# Where the write rotator, the held registers and the channel's cells stand along the channel, in
# release 1.4's routed layout and in the derivative's, zone by zone around the band.
.PHONY: rel16-channel-cells
rel16-channel-cells:
	python3 flow/channel_cells.py r14=$(REL14_RESULTS)/6_final.def r16=$(REL16_RESULTS)/6_final.def --band 79 108 \
	  --report build/rel16/channel_cells.txt

# The layout pictures of release 1.6, written by this target as runs/release16_layout.png, the routed
# layout that make rel16-layout draws, and runs/release16_placed.png, the placed layout's cells and
# macros, each 640 pixels wide with 256 colours.
rel16-picture:
	test -f $(FLOW_DIR)/aru_routed_$(REL16_VARIANT).png
	convert $(FLOW_DIR)/aru_routed_$(REL16_VARIANT).png -strip -resize 640x -colors 256 PNG8:runs/release16_layout.png
	$(MAKE) -f tools/tools.mk placed-picture FLOW_VARIANT=$(REL16_VARIANT)
	convert $(FLOW_DIR)/aru_placed_$(REL16_VARIANT).png -strip -resize 640x -colors 256 PNG8:runs/release16_placed.png

# The derivative's views, sign-off and own checks, after release 1.5's. Its outline is its own, so
# the abstract's pins are held to release 1.2.1's by name, direction, layer, width, edge and order
# along the edge, and that comparison is seen to fail on two swapped pins.
REL16_MAX_HOLD_CELLS := 1319
.PHONY: signoff-r16
signoff-r16:
	$(MAKE) rel16-sources
	$(MAKE) rel16-layout
	failed=; \
	test -s $(BASE_LEF_DIR)/aru.lef || $(MAKE) base-lef || failed="$$failed base-lef"; \
	python3 $(REL16_SRC)/model/test_aru_model.py || failed="$$failed r16-model"; \
	$(MAKE) rel16-bench-sim || failed="$$failed r16-bench-sim"; \
	$(MAKE) views FLOW_VARIANT=$(REL16_VARIANT) VIEWS_DIR=$(REL16_VIEWS) || failed="$$failed r16-views"; \
	signoff run signoff/aru_l2.toml || failed="$$failed r16-signoff"; \
	$(MAKE) views-check FLOW_VARIANT=$(REL16_VARIANT) VIEWS_DIR=$(REL16_VIEWS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/aru_l2/report.json \
	  || failed="$$failed r16-views-check"; \
	python3 flow/compare_lef_pins.py --order $(BASE_LEF_DIR)/aru.lef $(REL16_VIEWS)/aru.lef || failed="$$failed r16-lef-pins"; \
	$(MAKE) lef-order-bad LEF_ORDER_REF=$(BASE_LEF_DIR)/aru.lef LEF_ORDER_NEW=$(REL16_VIEWS)/aru.lef || failed="$$failed r16-lef-pins-bad"; \
	$(MAKE) rel16-equiv || failed="$$failed r16-equiv"; \
	python3 flow/scan_shift_sim.py $(REL16_RESULTS)/6_final.v $(REL16_CHAINS) --work build/rel16/scan --spares spare_ \
	  || failed="$$failed r16-scan-shift"; \
	python3 flow/check_floorplan.py $(REL16_RESULTS)/6_final.def --netlist $(REL16_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(REL16_OUTLINE) --chains $(REL16_CHAINS) --spares spare_ || failed="$$failed r16-floorplan"; \
	python3 flow/check_targets.py $(REL16_RESULTS)/6_final.def || failed="$$failed r16-targets"; \
	python3 flow/backend_cells.py $(REL16_RESULTS)/6_final.def $(REL16_RESULTS)/6_final.v $(REL16_RESULTS)/1_2_yosys.v \
	  --max-hold-cells $(REL16_MAX_HOLD_CELLS) --json build/rel16/backend_cells.json || failed="$$failed r16-hold-cells"; \
	python3 flow/congestion.py $(REL16_REPORTS)/5_congestion_map.txt --slice-limit 85 || failed="$$failed r16-channel-slices"; \
	sed -n '/congestion_map.tcl/,$$p' $(FLOW_DIR)/logs/asap7/aru/$(REL16_VARIANT)/5_1_grt.log | grep -x -E 'PASS|FAIL.*' | tail -1 \
	  | grep -qx PASS || failed="$$failed r16-congestion"; \
	$(MAKE) rel16-channel-nets || failed="$$failed r16-channel-nets"; \
	$(MAKE) xcheck VERIFY_DIR=build/rel16/verify XCHECK_FILES="$(REL16_SIM_MODELS) $(REL16_RTL_LIST) tb/aru_xcheck_tb.sv" \
	  || failed="$$failed r16-xcheck"; \
	$(MAKE) sram-leakage SRAM_NETLIST=$(REL16_SYNTH_DIR)/aru.v || failed="$$failed r16-sram-leakage"; \
	$(MAKE) rel16-spares || failed="$$failed r16-spares"; \
	if [ -n "$$failed" ]; then echo "make signoff-r16: failed:$$failed"; exit 1; fi; \
	echo "make signoff-r16: every step ran and passed; the sign-off verdict is the command's own line above"

# RELEASE 1.7, THE TWO-PORT DERIVATIVE
# Release 1.4.1's function with the {max, sum} pairs in the two-port memory, laid out by the full flow
# at the base grade's clocks on the frozen outline and pins. Its sources are release 1.4.1's copies
# with the patches in rel17/; synthesis and the equivalence job are in tools/rel17.mk, the
# derivative's bench runs in tb/rel17.mk and its flow settings in flow/derivative_tp.mk.
REL17_PATCHES := $(sort $(wildcard rel17/*.patch))
REL17_VARIANT ?= r17
REL17_RESULTS := $(FLOW_DIR)/results/asap7/aru/$(REL17_VARIANT)
REL17_REPORTS := $(FLOW_DIR)/reports/asap7/aru/$(REL17_VARIANT)
REL17_VIEWS := build/views_r17
REL17_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("rel17/design.json"))["files"]))')
REL17_SIM_MODELS = $(addprefix $(REL17_SRC)/,sim/asap7_cells.sv sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv)
REL17_CHAINS := $(FLOW_DIR)/scan_chains_final_$(REL17_VARIANT).txt
REL17_SPARES := $(REL17_RESULTS)/spares.csv
# The outline is the base netlist's; with the smaller pairs memory the derivative starts at 47.54% (specification,
# utilization of the two-port derivative).
REL17_UTILIZATION := 47.54
REL17_FLOW_ARGS = FLOW_VARIANT=$(REL17_VARIANT) FLOW_NETLIST=$(CURDIR)/$(REL17_SYNTH_DIR)/aru.v \
  FLOW_DERIVATIVE=tp OUTLINE_NETLIST=$(CURDIR)/$(SYNTH_DIR)/aru.v \
  'SPARE_GRID=$(REL14_SPARE_GRID)' 'KEEP_CELLS=$(REL14_KEEP_CELLS)' FLOW_THREADS=$(PART_FLOW_THREADS)

$(REL17_RTL_FILES) &: $(REL141_RTL_FILES) $(REL17_PATCHES) $(FIXES_PATCHES)
	$(MAKE) rel17-sources

.PHONY: rel17-sources rel17-bench rel17-place rel17-layout rel17-paths rel17-spares rel17-picture

rel17-sources: $(REL141_RTL_FILES)
	rm -rf $(REL17_SRC); mkdir -p $(REL17_SRC)
	cp -r $(REL141_SRC)/rtl $(REL141_SRC)/tb $(REL141_SRC)/model $(REL141_SRC)/sim $(REL17_SRC)/
	for patch in $(REL17_PATCHES) $(FIXES_PATCHES); do patch -s -p1 -d $(REL17_SRC) < $$patch || exit 1; done
	test -s $(REL17_SRC)/rtl/aru_pairs_memory.sv -a -s $(REL17_SRC)/sim/fakeregfile_64x64.sv

rel17-bench: $(REL17_RTL_FILES)
	signoff run signoff/aru_tp.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r17_bench

rel17-place: $(REL17_SYNTH_DIR)/aru.v $(SYNTH_DIR)/aru.v
	$(MAKE) place $(REL17_FLOW_ARGS)

rel17-layout: $(REL17_SYNTH_DIR)/aru.v $(SYNTH_DIR)/aru.v
	$(MAKE) layout $(REL17_FLOW_ARGS)

# CI on the derivative: the sign-off subset, and the placed layout's constraints, floorplan, spares'
# keep-outs, early check and equivalence.
.PHONY: rel17-ci rel17-flow-check rel17-floorplan-check rel17-equiv-placed rel17-early
rel17-ci: $(REL17_RTL_FILES)
	signoff run signoff/aru_tp.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/r17_ci

rel17-flow-check:
	$(MAKE) -f tools/tools.mk flow-check $(REL17_FLOW_ARGS) CHECK_SPARES=spare_

rel17-floorplan-check:
	python3 flow/check_floorplan.py $(FLOW_DIR)/aru_placed_$(REL17_VARIANT).def --netlist $(REL17_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(FLOW_DIR)/scan_chains_$(REL17_VARIANT).txt --spares spare_ \
	  --utilization $(REL17_UTILIZATION)

rel17-equiv-placed:
	$(MAKE) -f tools/tools.mk placed-netlist $(REL17_FLOW_ARGS)
	$(MAKE) rel17-equiv REL17_EQUIV_NETLIST=$(FLOW_DIR)/aru_placed_$(REL17_VARIANT).v

rel17-early:
	signoff run signoff/aru_tp.toml --early $(FLOW_DIR)/aru_placed_$(REL17_VARIANT).def --out $(SIGNOFF_OUT)/r17_early

# Any stage of the flow on the derivative, such as rel17-flow-grt.
rel17-flow-%: $(REL17_SYNTH_DIR)/aru.v $(SYNTH_DIR)/aru.v
	$(MAKE) flow-$* $(REL17_FLOW_ARGS)

# The worst setup path of each class at a stage (PATH_STAGE=3_place, 4_cts or 5_1_grt).
rel17-paths:
	$(MAKE) -f tools/tools.mk path-classes $(REL17_FLOW_ARGS)

rel17-spares:
	python3 flow/check_spares.py $(REL17_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --list $(REL17_SPARES) --max-distance 25 --min-share 1.0 --revision --revision-value 5

# The ties' value is seen to fail when release 1.4.1's is asked of the derivative's layout.
.PHONY: rel17-revision-bad
rel17-revision-bad:
	if python3 flow/check_spares.py $(REL17_RESULTS)/6_final.def --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	    --max-distance 25 --min-share 1.0 --revision --revision-value 4 > build/rel17/revision_bad.txt; then \
	  echo "rel17-revision-bad: REVISION 4 was not caught"; exit 1; fi
	grep 'FAIL REVISION ties read 5 (expected 4)' build/rel17/revision_bad.txt

# The layout pictures of release 1.7, written by this target as runs/release17_layout.png, the routed
# layout that make rel17-layout draws, and runs/release17_placed.png, the placed layout's cells and
# macros, each 640 pixels wide with 256 colours.
rel17-picture:
	test -f $(FLOW_DIR)/aru_routed_$(REL17_VARIANT).png
	convert $(FLOW_DIR)/aru_routed_$(REL17_VARIANT).png -strip -resize 640x -colors 256 PNG8:runs/release17_layout.png
	$(MAKE) -f tools/tools.mk placed-picture FLOW_VARIANT=$(REL17_VARIANT) 'MACRO_NAMES=$(REL17_MACROS)'
	convert $(FLOW_DIR)/aru_placed_$(REL17_VARIANT).png -strip -resize 640x -colors 256 PNG8:runs/release17_placed.png

# The derivative's views, sign-off and own checks, after release 1.6's. The abstract's pins must equal
# release 1.2.1's.
.PHONY: signoff-r17
signoff-r17:
	$(MAKE) rel17-sources
	$(MAKE) rel17-layout
	failed=; \
	test -s $(BASE_LEF_DIR)/aru.lef || $(MAKE) base-lef || failed="$$failed base-lef"; \
	python3 $(REL17_SRC)/model/test_aru_model.py || failed="$$failed r17-model"; \
	$(MAKE) rel17-bench-sim || failed="$$failed r17-bench-sim"; \
	$(MAKE) rel17-stream-r141 || failed="$$failed r17-stream-r141"; \
	$(MAKE) views FLOW_VARIANT=$(REL17_VARIANT) VIEWS_DIR=$(REL17_VIEWS) FLOW_DERIVATIVE=tp || failed="$$failed r17-views"; \
	signoff run signoff/aru_tp.toml || failed="$$failed r17-signoff"; \
	$(MAKE) views-check FLOW_VARIANT=$(REL17_VARIANT) VIEWS_DIR=$(REL17_VIEWS) FLOW_DERIVATIVE=tp \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/aru_tp/report.json || failed="$$failed r17-views-check"; \
	python3 flow/compare_lef_pins.py $(BASE_LEF_DIR)/aru.lef $(REL17_VIEWS)/aru.lef || failed="$$failed r17-lef-pins"; \
	$(MAKE) rel17-equiv || failed="$$failed r17-equiv"; \
	python3 flow/scan_shift_sim.py $(REL17_RESULTS)/6_final.v $(REL17_CHAINS) --work build/rel17/scan --spares spare_ \
	  --models $(REL17_SIM_MODELS) || failed="$$failed r17-scan-shift"; \
	python3 flow/check_floorplan.py $(REL17_RESULTS)/6_final.def --netlist $(REL17_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(REL17_CHAINS) --spares spare_ \
	  --utilization $(REL17_UTILIZATION) || failed="$$failed r17-floorplan"; \
	python3 flow/check_targets.py $(REL17_RESULTS)/6_final.def || failed="$$failed r17-targets"; \
	python3 flow/backend_cells.py $(REL17_RESULTS)/6_final.def $(REL17_RESULTS)/6_final.v $(REL17_RESULTS)/1_2_yosys.v \
	  --max-hold-cells $(MAX_HOLD_CELLS) --json build/rel17/backend_cells.json || failed="$$failed r17-hold-cells"; \
	python3 flow/congestion.py $(REL17_REPORTS)/5_congestion_map.txt --slice-limit 85 || failed="$$failed r17-channel-slices"; \
	sed -n '/congestion_map.tcl/,$$p' $(FLOW_DIR)/logs/asap7/aru/$(REL17_VARIANT)/5_1_grt.log | grep -x -E 'PASS|FAIL.*' | tail -1 \
	  | grep -qx PASS || failed="$$failed r17-congestion"; \
	$(MAKE) xcheck VERIFY_DIR=build/rel17/verify XCHECK_FILES="$(REL17_SIM_MODELS) $(REL17_RTL_LIST) tb/aru_xcheck_tb.sv" \
	  || failed="$$failed r17-xcheck"; \
	$(MAKE) rel17-sram-leakage || failed="$$failed r17-sram-leakage"; \
	$(MAKE) rel17-sram-leakage-bad || failed="$$failed r17-sram-leakage-bad"; \
	$(MAKE) rel17-spares || failed="$$failed r17-spares"; \
	$(MAKE) rel17-revision-bad || failed="$$failed r17-revision-bad"; \
	if [ -n "$$failed" ]; then echo "make signoff-r17: failed:$$failed"; exit 1; fi; \
	echo "make signoff-r17: every step ran and passed; the sign-off verdict is the command's own line above"

clean:
	rm -rf build/*
