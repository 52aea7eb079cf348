# RELEASE 1.4
# Release 1.4's sources (release 1.3's patched copies with the patches in rel14/, written by make
# rel14-sources) are synthesized with the release's script, laid out anew by the full flow in the
# variant r14, and the routed netlist is proved equal to them.
REL14_BUILD := build/rel14
REL14_SYNTH_DIR := $(REL14_BUILD)/synth
REL14_RTL_FILES := $(addprefix $(REL14_BUILD)/src/,$(RTL_FILES))

.PHONY: rel14-synth rel14-equiv

rel14-synth: $(REL14_SYNTH_DIR)/aru.v

$(REL14_SYNTH_DIR)/aru.v: tools/synth.tcl constraints/aru_func.sdc $(REL14_RTL_FILES)
	rm -rf $(REL14_SYNTH_DIR)
	mkdir -p $(REL14_SYNTH_DIR)
	gatesyn tools/synth.tcl $(REL14_SYNTH_DIR) $(LANES) $(REL14_RTL_FILES) > $(REL14_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(REL14_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(REL14_SYNTH_DIR)/synth.log

# EQUIVALENCE
# The routed netlist against release 1.4's RTL, with the release's job: scan_en held at 0, the scan
# outputs taken off both sides, the RVT libraries read for the threshold swap's cells and the
# spares, and the new synthesis's stages as hints.
REL14_EQUIV_DIR := $(REL14_BUILD)/equiv
REL14_EQUIV_NETLIST ?= $(FLOW_DIR)/results/asap7/aru/r14/6_final.v
# The RTL instantiates the kit's tie cells for REVISION, so the reference reads their library too.
TIE_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

rel14-equiv: $(REL14_SYNTH_DIR)/aru.v
	rm -rf $(REL14_EQUIV_DIR)
	mkdir -p $(REL14_EQUIV_DIR)/equiv
	gatesyn ref --top aru -G LANES=$(LANES) $(addprefix --lib ,$(SEQ_LIB) $(TIE_LIB) $(RAM_LIBS)) --remove-port scan_out \
	  --findings $(REL14_EQUIV_DIR)/equiv/findings.txt -o $(REL14_EQUIV_DIR)/equiv/ref.v $(REL14_RTL_FILES) \
	  > $(REL14_EQUIV_DIR)/equiv/ref.log 2>&1 || { tail -20 $(REL14_EQUIV_DIR)/equiv/ref.log; exit 1; }
	python3 tools/remove_ports.py scan_out < $(REL14_EQUIV_NETLIST) > $(REL14_EQUIV_DIR)/equiv/netlist.v
	cp -r $(REL14_SYNTH_DIR)/stages $(REL14_EQUIV_DIR)/stages
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|' -e '/_LVT_SS_/{p;s/_LVT_SS_/_RVT_SS_/}' tools/eqcheck.yml > $(REL14_EQUIV_DIR)/equiv.yml
	cd "$$(realpath $(REL14_EQUIV_DIR))" && eqcheck --config equiv.yml > equiv/eqcheck.log 2>&1; status=$$?; \
	  tail -3 equiv/eqcheck.log; exit $$status
