# RELEASE 1.5, THE 1.125 GHZ GRADE
# The grade's sources (release 1.4.1's patched copies with the patches in rel15/, written by make
# rel15-sources) are synthesized against the grade's functional constraints, laid out anew by the
# full flow in the variant r15, and the routed netlist is proved equal to them.
REL15_BUILD := build/rel15
REL15_SYNTH_DIR := $(REL15_BUILD)/synth
REL15_RTL_FILES := $(addprefix $(REL15_BUILD)/src/,$(RTL_FILES))
REL15_FUNC_SDC := constraints/aru_1125_func.sdc

.PHONY: rel15-synth rel15-equiv

rel15-synth: $(REL15_SYNTH_DIR)/aru.v

$(REL15_SYNTH_DIR)/aru.v: tools/synth.tcl $(REL15_FUNC_SDC) $(REL15_RTL_FILES)
	rm -rf $(REL15_SYNTH_DIR)
	mkdir -p $(REL15_SYNTH_DIR)
	SYNTH_SDC=$(REL15_FUNC_SDC) gatesyn tools/synth.tcl $(REL15_SYNTH_DIR) $(LANES) $(REL15_RTL_FILES) \
	  > $(REL15_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(REL15_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(REL15_SYNTH_DIR)/synth.log

# EQUIVALENCE
# The routed netlist against the grade's RTL, with release 1.4's job: scan_en held at 0, the scan
# outputs taken off both sides, the RVT libraries read for the threshold swap's cells and the
# spares, the tie cells' library for REVISION, and the grade's synthesis stages as hints.
REL15_EQUIV_DIR := $(REL15_BUILD)/equiv
REL15_EQUIV_NETLIST ?= $(FLOW_DIR)/results/asap7/aru/r15/6_final.v

rel15-equiv: $(REL15_SYNTH_DIR)/aru.v
	rm -rf $(REL15_EQUIV_DIR)
	mkdir -p $(REL15_EQUIV_DIR)/equiv
	gatesyn ref --top aru -G LANES=$(LANES) $(addprefix --lib ,$(SEQ_LIB) $(TIE_LIB) $(RAM_LIBS)) --remove-port scan_out \
	  --findings $(REL15_EQUIV_DIR)/equiv/findings.txt -o $(REL15_EQUIV_DIR)/equiv/ref.v $(REL15_RTL_FILES) \
	  > $(REL15_EQUIV_DIR)/equiv/ref.log 2>&1 || { tail -20 $(REL15_EQUIV_DIR)/equiv/ref.log; exit 1; }
	python3 tools/remove_ports.py scan_out < $(REL15_EQUIV_NETLIST) > $(REL15_EQUIV_DIR)/equiv/netlist.v
	cp -r $(REL15_SYNTH_DIR)/stages $(REL15_EQUIV_DIR)/stages
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|' -e '/_LVT_SS_/{p;s/_LVT_SS_/_RVT_SS_/}' tools/eqcheck.yml > $(REL15_EQUIV_DIR)/equiv.yml
	cd "$$(realpath $(REL15_EQUIV_DIR))" && eqcheck --config equiv.yml > equiv/eqcheck.log 2>&1; status=$$?; \
	  tail -3 equiv/eqcheck.log; exit $$status
