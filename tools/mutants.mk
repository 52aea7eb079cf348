# MUTANT PROOFS
# Patches go onto copies of rtl/ under build/mutants, never onto rtl/. An undecided proof fails.
MUTANTS_DIR := build/mutants
MUTANT_CELLS := sim/asap7_cells.sv
MUTANT_PROOFS := 11 111 17 92
MUTANT_BAD := bad_11 bad_111 bad_92

# CHECK, PATCHES OF THE GOLDEN COPY, PATCHES OF THE MUTANT COPY (LANE CHECK ONLY)
check_11 := ingress
golden_11 := 11_shadow.patch
check_111 := scalar
golden_111 := 111_shadow.patch
check_17 := lane
golden_17 := lane_probe.patch
mutant_17 := 17_product_valid_reset.patch lane_probe.patch
check_92 := lane
golden_92 := lane_probe.patch
mutant_92 := 92_shift_valid_stuck.patch lane_probe.patch
check_bad_11 := ingress
golden_bad_11 := observable_11_shadow.patch
check_bad_111 := scalar
golden_bad_111 := observable_111_shadow.patch
check_bad_92 := lane
golden_bad_92 := lane_probe.patch
mutant_bad_92 := observable_92_stuck0.patch lane_probe.patch

.PHONY: mutant-proofs mutant-proofs-bad mutant-bench mutant-equiv

define mutant_proof
	dir=$(MUTANTS_DIR)/proofs/$(1); check=$(check_$(1)); \
	rm -rf $$dir; mkdir -p $$dir; cp $(MUTANT_CELLS) tests/mutants/check_$$check.sv tests/mutants/$$check.sby $$dir/; \
	cp -r rtl $$dir/rtl; for p in $(golden_$(1)); do patch -s -d $$dir -p1 < tests/mutants/$$p || exit 1; done; \
	if [ "$$check" = lane ]; then \
	  mv $$dir/rtl $$dir/gold; cp -r rtl $$dir/rtl; \
	  for p in $(mutant_$(1)); do patch -s -d $$dir -p1 < tests/mutants/$$p || exit 1; done; mv $$dir/rtl $$dir/mutant; \
	fi; \
	start=$$(date +%s); (cd $$dir && timeout 1800 sby -f $$check.sby > sby.log 2>&1); status=$$?; \
	verdict=$$(grep -o 'DONE ([A-Z]*' $$dir/sby.log | tail -1 | cut -c7-); \
	engine=$$(grep -o 'returned [A-Za-z]*' $$dir/sby.log | tail -1 | cut -c10-); \
	echo "mutant $(1): $${verdict:-no verdict} (engine $${engine:-none}), exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test "$$verdict" = PASS
endef

mutant-proofs:
	failed=; $(foreach proof,$(MUTANT_PROOFS),($(call mutant_proof,$(proof))) || failed="$$failed $(proof)";) \
	if [ -n "$$failed" ]; then echo "mutant proofs not passed:$$failed"; exit 1; fi; echo "mutant proofs: all passed"

# Each of these is observable and has to end in something other than a pass.
mutant-proofs-bad:
	passed=; $(foreach proof,$(MUTANT_BAD),($(call mutant_proof,$(proof))) && passed="$$passed $(proof)";) \
	if [ -n "$$passed" ]; then echo "observable mutants passed a proof:$$passed"; exit 1; fi; echo "observable mutants: no proof passed"

# BENCH ON THE MUTATED COPIES
# Sign-off's mutant check leaves the RTL assertions out, and so does this build.
MUTANT_BENCH := 11_skid_duplicate_slot 17_product_valid_reset 92_shift_valid_stuck 111_addend_zero_inverted \
  observable_11_arriving observable_111_no_hold observable_92_stuck0

# A survivor has to pass every run, an observable copy has to fail one.
mutant-bench:
	wrong=; for name in $(MUTANT_BENCH); do \
	  dir=$(MUTANTS_DIR)/bench/$$name; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  patch -s -d $$dir -p1 < tests/mutants/$$name.patch || exit 1; \
	  verilator --binary --timing --timescale 1ns/1ps -j 4 --no-assert -Wno-fatal --top-module aru_tb -Mdir $$dir/obj -o aru_tb \
	    $$dir/rtl/aru_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v aru_pkg.sv) sim/*.sv tb/aru_tb.sv > $$dir/build.log 2>&1 || exit 1; \
	  failed=; for test in $(BENCH_TESTS); do \
	    timeout 120 $$dir/obj/aru_tb +test=$$test +period_ns=0.941176 > $$dir/$$test.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$dir/$$test.log | tail -1)" != "BENCH PASS" ]; then failed="$$failed $$test"; fi; \
	  done; echo "$$name: failed runs:$${failed:- none}"; \
	  case $$name in observable_*) [ -n "$$failed" ] || wrong="$$wrong $$name";; *) [ -z "$$failed" ] || wrong="$$wrong $$name";; esac; \
	done; \
	if [ -n "$$wrong" ]; then echo "mutant bench not as expected:$$wrong"; exit 1; fi

# EQUIVALENCE CHECKER ON MUTANT 111
# The scalar unit with the mutation, synthesized, against the frozen RTL from reset. It has ended
# with no answer (run mutants-1), so the proofs above stand in for it.
MUTANT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_SCALAR_FILES := rtl/aru_pkg.sv rtl/aru_scalar.sv rtl/aru_clock_gate.sv rtl/aru_exp2_table.sv rtl/aru_recip_seed.sv

mutant-equiv:
	rm -rf $(MUTANTS_DIR)/eqcheck_111
	mkdir -p $(MUTANTS_DIR)/eqcheck_111/unit $(MUTANTS_DIR)/eqcheck_111/golden
	cp -r rtl $(MUTANTS_DIR)/eqcheck_111/rtl
	patch -s -d $(MUTANTS_DIR)/eqcheck_111 -p1 < tests/mutants/111_addend_zero_inverted.patch
	cd $(MUTANTS_DIR)/eqcheck_111 && gatesyn $(CURDIR)/tools/mutant_synth.tcl unit aru_scalar $(MUTANT_SCALAR_FILES) > unit/synth.log 2>&1
	gatesyn ref --top aru_scalar --lib $(MUTANT_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --findings $(MUTANTS_DIR)/eqcheck_111/golden/findings.txt -o $(MUTANTS_DIR)/eqcheck_111/golden/ref.v \
	  $(MUTANT_SCALAR_FILES) > $(MUTANTS_DIR)/eqcheck_111/golden/ref.log 2>&1
	sed 's|@FLOW_HOME@|$(FLOW_HOME)|' tools/mutant_eqcheck.yml > $(MUTANTS_DIR)/eqcheck_111/job.yml
	cd "$$(realpath $(MUTANTS_DIR)/eqcheck_111)" && eqcheck --config job.yml > eqcheck.log 2>&1; status=$$?; \
	  grep 'Verdict' eqcheck.log | tail -1; exit $$status
