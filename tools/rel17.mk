# RELEASE 1.7, THE TWO-PORT DERIVATIVE
# The derivative's sources (release 1.4.1's patched copies with the patches in rel17/, written by make
# rel17-sources) hold the {max, sum} pairs in the two-port memory fakeregfile_64x64. They are
# synthesized against the base grade's functional constraints with that memory's view in place of the
# 128x64's, laid out by the full flow in the variant r17 on the frozen outline, and the routed netlist
# is proved equal to them.
REL17_BUILD := build/rel17
REL17_SRC := $(REL17_BUILD)/src
REL17_SYNTH_DIR := $(REL17_BUILD)/synth
REL17_RTL_NAMES := $(subst rtl/aru_sram_128x64.sv,rtl/aru_pairs_memory.sv,$(RTL_FILES))
REL17_RTL_FILES := $(addprefix $(REL17_SRC)/,$(REL17_RTL_NAMES))
REL17_MACROS := fakeram_256x64 fakeregfile_64x64
REL17_RAM_LIBS := $(foreach macro,$(REL17_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: rel17-synth rel17-equiv

rel17-synth: $(REL17_SYNTH_DIR)/aru.v

$(REL17_SYNTH_DIR)/aru.v: tools/synth.tcl constraints/aru_func.sdc $(REL17_RTL_FILES)
	rm -rf $(REL17_SYNTH_DIR)
	mkdir -p $(REL17_SYNTH_DIR)
	SYNTH_MACROS='$(REL17_MACROS)' gatesyn tools/synth.tcl $(REL17_SYNTH_DIR) $(LANES) $(REL17_RTL_FILES) \
	  > $(REL17_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(REL17_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(REL17_SYNTH_DIR)/synth.log

# EQUIVALENCE
# The routed netlist against the derivative's RTL, with release 1.4's job: scan_en held at 0, the scan
# outputs taken off both sides, the RVT libraries read for the threshold swap's cells and the spares,
# the tie cells' library for REVISION, the two-port memory's view in place of the 128x64's, and the
# derivative's synthesis stages as hints.
REL17_EQUIV_DIR := $(REL17_BUILD)/equiv
REL17_EQUIV_NETLIST ?= $(FLOW_DIR)/results/asap7/aru/r17/6_final.v

rel17-equiv: $(REL17_SYNTH_DIR)/aru.v
	rm -rf $(REL17_EQUIV_DIR)
	mkdir -p $(REL17_EQUIV_DIR)/equiv
	gatesyn ref --top aru -G LANES=$(LANES) $(addprefix --lib ,$(SEQ_LIB) $(TIE_LIB) $(REL17_RAM_LIBS)) --remove-port scan_out \
	  --findings $(REL17_EQUIV_DIR)/equiv/findings.txt -o $(REL17_EQUIV_DIR)/equiv/ref.v $(REL17_RTL_FILES) \
	  > $(REL17_EQUIV_DIR)/equiv/ref.log 2>&1 || { tail -20 $(REL17_EQUIV_DIR)/equiv/ref.log; exit 1; }
	python3 tools/remove_ports.py scan_out < $(REL17_EQUIV_NETLIST) > $(REL17_EQUIV_DIR)/equiv/netlist.v
	cp -r $(REL17_SYNTH_DIR)/stages $(REL17_EQUIV_DIR)/stages
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|' -e '/_LVT_SS_/{p;s/_LVT_SS_/_RVT_SS_/}' -e 's|fakeram7_128x64.lib|fakeregfile_64x64.lib|' \
	  tools/eqcheck.yml > $(REL17_EQUIV_DIR)/equiv.yml
	grep -q fakeregfile_64x64.lib $(REL17_EQUIV_DIR)/equiv.yml
	cd "$$(realpath $(REL17_EQUIV_DIR))" && eqcheck --config equiv.yml > equiv/eqcheck.log 2>&1; status=$$?; \
	  tail -3 equiv/eqcheck.log; exit $$status
