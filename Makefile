export FLOW_HOME ?= /opt/orfs/flow
LANES ?= 4

include tools/tools.mk
include tools/verify.mk
include tools/mutants.mk
include protocol/protocol.mk
include tb/lanes2.mk

SIGNOFF_CONFIG := signoff/aru.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci model-test vectors-check bench signoff-ci early flow-check signoff views clean

# CONTINUOUS INTEGRATION
# Every landing: model tests, the bench with mutants, the bench in the four-state simulator, the
# layout through placement, equivalence of the placed netlist, the early sign-off of the placed
# design and the floorplan check.
ci: model-test vectors-check signoff-ci bench-sim place flow-check equiv-placed early floorplan-check xcheck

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/aru_placed.def --out $(SIGNOFF_OUT)/early

# HAND-OFF VIEWS
# Each corner's timing model is written in an openroad session of its own, all three side by side.
# The models leave out the port driver, which the tool would count into every arc. They also leave out
# our derates, since write_timing_model sets an SDC's derates aside.
# The hand-off SDC is written for each mode and corner, from the constraints as sign-off reads them,
# with the port budgets resolved to numbers, so that it stands alone.
VIEWS_DIR ?= build/views
VIEWS_DEF ?= $(FLOW_RESULTS)/6_final.def
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_OUT = $(abspath $(VIEWS_DIR))
VIEWS_RUN = VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_DIR=$(VIEWS_OUT) VIEWS_SDC=$(VIEWS_OUT)/aru_func_model.sdc \
  timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/views.tcl
VIEWS_RUN_SHIFT = VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_DIR=$(VIEWS_OUT) VIEWS_SDC=$(VIEWS_OUT)/aru_shift_model.sdc \
  VIEWS_MODE=shift timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/views.tcl
VIEWS_HANDOFF = VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_DIR=$(VIEWS_OUT) \
  timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/handoff_sdc.tcl

views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' constraints/aru_func.sdc > $(VIEWS_DIR)/aru_func_model.sdc
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' constraints/aru_shift.sdc > $(VIEWS_DIR)/aru_shift_model.sdc
	status=0; \
	VIEWS_CORNER=SS VIEWS_ABSTRACT=1 $(VIEWS_RUN) > $(VIEWS_DIR)/views_ss.log 2>&1 & ss=$$!; \
	VIEWS_CORNER=TT $(VIEWS_RUN) > $(VIEWS_DIR)/views_tt.log 2>&1 & tt=$$!; \
	VIEWS_CORNER=FF $(VIEWS_RUN) > $(VIEWS_DIR)/views_ff.log 2>&1 & ff=$$!; \
	VIEWS_CORNER=SS $(VIEWS_RUN_SHIFT) > $(VIEWS_DIR)/views_shift_ss.log 2>&1 & sss=$$!; \
	VIEWS_CORNER=TT $(VIEWS_RUN_SHIFT) > $(VIEWS_DIR)/views_shift_tt.log 2>&1 & stt=$$!; \
	VIEWS_CORNER=FF $(VIEWS_RUN_SHIFT) > $(VIEWS_DIR)/views_shift_ff.log 2>&1 & sff=$$!; \
	for job in $$ss $$tt $$ff $$sss $$stt $$sff; do wait $$job || status=1; done; \
	grep -h -E '^\[ERROR|^Error' $(VIEWS_DIR)/views_*.log; exit $$status
	for mode in func shift; do \
	  status=0; jobs=; \
	  for corner in SS TT FF; do \
	    lower=`echo $$corner | tr A-Z a-z`; \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_OUT)/aru_$$lower.spef \
	      VIEWS_CONSTRAINTS=$(CURDIR)/constraints/aru_$$mode.sdc \
	      $(VIEWS_HANDOFF) > $(VIEWS_DIR)/handoff_$${mode}_$$lower.log 2>&1 & jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	  grep -h -E '^\[ERROR|^Error' $(VIEWS_DIR)/handoff_$${mode}_*.log; \
	  [ $$status = 0 ] || exit 1; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/aru.gds
	python3 flow/check_views.py $(VIEWS_DIR) --def $(VIEWS_DEF) > $(VIEWS_DIR)/check.txt; status=$$?; cat $(VIEWS_DIR)/check.txt; exit $$status

# The hand-off SDC against sign-off: a fresh session with the hand-off views alone must give sign-off's
# worst setup and hold slack, within 1 ps, in each mode at SS and FF. It needs sign-off's report, so
# make signoff runs it after sign-off. The sessions are sta's, because openroad reads a netlist only
# with the LEFs, which the hand-off views don't need.
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/aru/report.json
VIEWS_CHECK = VIEWS_DIR=$(VIEWS_OUT) HANDOFF_REPORT=$(abspath $(SIGNOFF_REPORT)) \
  timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/check_handoff.tcl

.PHONY: views-check
views-check:
	test -f $(SIGNOFF_REPORT)
	status=0; jobs=; \
	for mode in func shift; do for corner in SS FF; do \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(VIEWS_CHECK) > $(VIEWS_DIR)/handoff_check_$${mode}_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(VIEWS_DIR)/handoff_check_*.log | grep -E '^(PASS|FAIL|Error)' | tee $(VIEWS_DIR)/handoff_check.txt; \
	test `grep -c '^PASS' $(VIEWS_DIR)/handoff_check.txt` = 8 || status=1; \
	if [ $$status = 0 ]; then echo "HANDOFF SDC PASS"; else echo "HANDOFF SDC FAIL"; fi; exit $$status

# DERATED TIMING MODELS
# Our own models with the block's derates built in, written from the views' SPEF for each mode at SS
# and FF, and compared in a top of one instance with the block's own port slacks and with sign-off's
# at one port of each interface. They still miss the block by up to 4 ps on a few long input nets
# (runs/handoff-1), so the hand-off keeps the timer's models and this target stays outside make signoff.
MODELS_DIR ?= build/models
MODELS_SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/aru/timing
MODELS_PORTS_FUNC = in_first setup in_first hold out_valid setup out_valid hold ahb_hrdata[0] setup ahb_hrdata[0] hold
MODELS_PORTS_SHIFT = scan_in[0] setup scan_in[0] hold scan_out[0] setup scan_out[0] hold
MODELS_OUT = $(abspath $(MODELS_DIR))

.PHONY: models
models:
	test -f $(VIEWS_DIR)/aru.v -a -d $(MODELS_SIGNOFF_TIMING)
	rm -rf $(MODELS_DIR)
	mkdir -p $(MODELS_DIR)
	status=0; jobs=; \
	for mode in func shift; do for corner in SS FF; do \
	  lower=`echo $$corner | tr A-Z a-z`; \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_SPEF=$(VIEWS_OUT)/aru_$$lower.spef \
	    VIEWS_CONSTRAINTS=$(CURDIR)/constraints/aru_$$mode.sdc MODELS_DIR=$(MODELS_OUT) \
	    timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/models.tcl > $(MODELS_DIR)/write_$${mode}_$$lower.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; \
	for job in $$jobs; do wait $$job || status=1; done; exit $$status
	status=0; jobs=; \
	for mode in func shift; do for corner in SS FF; do \
	  suffix=`[ $$mode = func ] || echo $${mode}_``echo $$corner | tr A-Z a-z`; \
	  MODEL_MODE=$$mode MODEL_CORNER=$$corner VIEWS_DIR=$(VIEWS_OUT) MODEL_WORK=$(MODELS_OUT)/check_$$suffix \
	    MODEL_LIB=$(MODELS_OUT)/aru_$$suffix.lib MODEL_EARLY_LIB=$(MODELS_OUT)/aru_$${suffix}_early.lib \
	    SIGNOFF_TIMING=$(abspath $(MODELS_SIGNOFF_TIMING)) SIGNOFF_PORTS_FUNC='$(MODELS_PORTS_FUNC)' \
	    SIGNOFF_PORTS_SHIFT='$(MODELS_PORTS_SHIFT)' \
	    timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/check_models.tcl > $(MODELS_DIR)/check_$$suffix.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h -E '^(PASS|FAIL) .*(against sign-off|models against)|^Error' $(MODELS_DIR)/check_*.log | tee $(MODELS_DIR)/check.txt; \
	if [ $$status = 0 ]; then echo "MODELS PASS"; else echo "MODELS FAIL"; fi; exit $$status

# SIGN-OFF
# Synthesis and the layout must finish. The views, the sign-off run and the checks of our own then
# all run, so that one pass lists every miss, and the target fails if any of them failed.
GRT_LOG := $(FLOW_DIR)/logs/asap7/aru/base/5_1_grt.log

signoff:
	$(MAKE) layout
	failed=; \
	$(MAKE) views || failed="$$failed views"; \
	signoff run $(SIGNOFF_CONFIG) || failed="$$failed signoff"; \
	$(MAKE) views-check || failed="$$failed views-check"; \
	python3 flow/scan_shift_sim.py $(FLOW_RESULTS)/6_final.v $(FLOW_DIR)/scan_chains_final.txt --work build/verify/scan \
	  || failed="$$failed scan-shift"; \
	python3 flow/check_floorplan.py $(FLOW_RESULTS)/6_final.def --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --settings flow/config.mk $(FLOW_DIR)/outline.mk --chains $(FLOW_DIR)/scan_chains_final.txt || failed="$$failed floorplan"; \
	python3 flow/check_targets.py $(FLOW_RESULTS)/6_final.def || failed="$$failed targets"; \
	$(MAKE) xcheck || failed="$$failed xcheck"; \
	sed -n '/congestion_map.tcl/,$$p' $(GRT_LOG) | grep -x -E 'PASS|FAIL.*' | tail -1 | grep -qx PASS || failed="$$failed congestion"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran and passed; the sign-off verdict is the command's own line above"

clean:
	rm -rf build/*
