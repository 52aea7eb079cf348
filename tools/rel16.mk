# RELEASE 1.6, THE TWO-LANE DERIVATIVE
# The derivative's sources (release 1.4.1's patched copies with the patches in rel16/, written by make
# rel16-sources) are synthesized with LANES = 2 against the base grade's functional constraints, laid
# out by the full flow in the variant r16 on an outline of their own, and the routed netlist is proved
# equal to them.
REL16_LANES := 2
REL16_BUILD := build/rel16
REL16_SYNTH_DIR := $(REL16_BUILD)/synth
REL16_RTL_FILES := $(addprefix $(REL16_BUILD)/src/,$(RTL_FILES))

.PHONY: rel16-synth rel16-equiv

rel16-synth: $(REL16_SYNTH_DIR)/aru.v

$(REL16_SYNTH_DIR)/aru.v: tools/synth.tcl constraints/aru_func.sdc $(REL16_RTL_FILES)
	rm -rf $(REL16_SYNTH_DIR)
	mkdir -p $(REL16_SYNTH_DIR)
	gatesyn tools/synth.tcl $(REL16_SYNTH_DIR) $(REL16_LANES) $(REL16_RTL_FILES) \
	  > $(REL16_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(REL16_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(REL16_SYNTH_DIR)/synth.log

# The released sources, before the fixes, give the outline: the part keeps its abstract.
REL16_OUTLINE_NETLIST := build/fixes/rel16/synth/aru.v

$(REL16_OUTLINE_NETLIST): tools/synth.tcl constraints/aru_func.sdc build/fixes/sources.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(REL16_LANES) $(addprefix build/fixes/rel16/src/,$(RTL_FILES)) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# EQUIVALENCE
# The routed netlist against the derivative's RTL at LANES = 2, with release 1.4's job: scan_en held
# at 0, the scan outputs taken off both sides, the RVT libraries read for the threshold swap's cells
# and the spares, the tie cells' library for REVISION, and the derivative's synthesis stages as hints.
REL16_EQUIV_DIR := $(REL16_BUILD)/equiv
REL16_EQUIV_NETLIST ?= $(FLOW_DIR)/results/asap7/aru/r16/6_final.v

rel16-equiv: $(REL16_SYNTH_DIR)/aru.v
	rm -rf $(REL16_EQUIV_DIR)
	mkdir -p $(REL16_EQUIV_DIR)/equiv
	gatesyn ref --top aru -G LANES=$(REL16_LANES) $(addprefix --lib ,$(SEQ_LIB) $(TIE_LIB) $(RAM_LIBS)) --remove-port scan_out \
	  --findings $(REL16_EQUIV_DIR)/equiv/findings.txt -o $(REL16_EQUIV_DIR)/equiv/ref.v $(REL16_RTL_FILES) \
	  > $(REL16_EQUIV_DIR)/equiv/ref.log 2>&1 || { tail -20 $(REL16_EQUIV_DIR)/equiv/ref.log; exit 1; }
	python3 tools/remove_ports.py scan_out < $(REL16_EQUIV_NETLIST) > $(REL16_EQUIV_DIR)/equiv/netlist.v
	cp -r $(REL16_SYNTH_DIR)/stages $(REL16_EQUIV_DIR)/stages
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|' -e '/_LVT_SS_/{p;s/_LVT_SS_/_RVT_SS_/}' tools/eqcheck.yml > $(REL16_EQUIV_DIR)/equiv.yml
	cd "$$(realpath $(REL16_EQUIV_DIR))" && eqcheck --config equiv.yml > equiv/eqcheck.log 2>&1; status=$$?; \
	  tail -3 equiv/eqcheck.log; exit $$status
