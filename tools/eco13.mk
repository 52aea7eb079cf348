# RELEASE 1.3 ECO
# The patched RTL is synthesized as the release was, its change against release 1.2.1's routed
# netlist is derived by function (flow/eco_derive.py), and the change is made on a copy of the
# routed database in the flow variant eco13 (flow/eco_apply.tcl), then proved equal to the
# patched RTL.
ECO_BUILD := build/eco
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_RTL_FILES := $(addprefix $(ECO_BUILD)/src/,$(RTL_FILES))
ECO_LAYOUT_VARIANT := eco13
ECO_BASE_RESULTS := $(FLOW_DIR)/results/asap7/aru/base
ECO_LAYOUT_RESULTS := $(FLOW_DIR)/results/asap7/aru/$(ECO_LAYOUT_VARIANT)
ECO_CHANGE := $(ECO_BUILD)/change.tcl
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco-synth eco-derive eco-layout eco-layout-apply eco-layout-finish eco-equiv eco-scan eco-cells eco-check

# SOURCES
# A newer patch or RTL file makes the patched copies again.
$(ECO_RTL_FILES) &: $(RTL_FILES) $(wildcard eco/*.patch)
	$(MAKE) eco-sources

# SYNTHESIS
eco-synth: $(ECO_SYNTH_DIR)/aru.v

$(ECO_SYNTH_DIR)/aru.v: tools/synth.tcl constraints/aru_func.sdc $(ECO_RTL_FILES)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(LANES) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

# CHANGE
eco-derive: $(ECO_CHANGE)

$(ECO_CHANGE): flow/eco_derive.py $(ECO_SYNTH_DIR)/aru.v $(ECO_BASE_RESULTS)/6_final.v $(ECO_BASE_RESULTS)/1_2_yosys.v
	python3 flow/eco_derive.py --old $(ECO_BASE_RESULTS)/6_final.v --new $(ECO_SYNTH_DIR)/aru.v --liberty $(ECO_LIBERTY) \
	  --rtl-old rtl --rtl-new $(ECO_BUILD)/src/rtl --change $(ECO_CHANGE).tmp --report $(ECO_BUILD)/change.txt
	mv $(ECO_CHANGE).tmp $(ECO_CHANGE)

# LAYOUT
# Two sessions on a copy of the routed database: the change with its placement and the route of the
# touched nets, then the routed timing round with fill. The flow's final report and GDS follow.
ECO_FLOW = $(FLOW) FLOW_VARIANT=$(ECO_LAYOUT_VARIANT) ECO_CHANGE=$(CURDIR)/$(ECO_CHANGE) \
  ECO_REPORT_DIR=$(CURDIR)/$(ECO_BUILD) ECO_BASE_CHAINS=$(FLOW_DIR)/scan_chains_final.txt

eco-layout: $(ECO_CHANGE)
	rm -rf $(ECO_LAYOUT_RESULTS) $(FLOW_DIR)/logs/asap7/aru/$(ECO_LAYOUT_VARIANT) \
	  $(FLOW_DIR)/objects/asap7/aru/$(ECO_LAYOUT_VARIANT) $(FLOW_DIR)/reports/asap7/aru/$(ECO_LAYOUT_VARIANT)
	mkdir -p $(ECO_LAYOUT_RESULTS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_LAYOUT_RESULTS)/6_0_eco_base.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/6_0_eco_base.sdc
	cp $(ECO_BASE_RESULTS)/1_2_yosys.sdc $(ECO_LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(ECO_SYNTH_DIR)/aru.v $(ECO_LAYOUT_RESULTS)/1_2_yosys.v
	$(MAKE) eco-layout-apply eco-layout-finish

eco-layout-apply:
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply
	grep -q '^ECO APPLIED' $(FLOW_DIR)/logs/asap7/aru/$(ECO_LAYOUT_VARIANT)/6_0_eco_apply.log

eco-layout-finish:
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco_timing
	grep -q '^ECO TIMED' $(FLOW_DIR)/logs/asap7/aru/$(ECO_LAYOUT_VARIANT)/6_0_eco_timing.log
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	test -s $(ECO_LAYOUT_RESULTS)/6_final.def && test -s $(ECO_LAYOUT_RESULTS)/6_final.gds

# EQUIVALENCE
# The ECO layout's netlist against the patched RTL, with the release's job: scan_en held at 0 and
# the scan outputs taken off both sides. The routed netlist has RVT cells from the final threshold
# swap, so the job reads their libraries too. The job takes no synthesis stages as hints: they
# describe the new synthesis, while the ECO netlist keeps release 1.2.1's cells, and with them
# eqcheck ended INCONCLUSIVE after 14 minutes; without them it proves the netlist in about 2.
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
ECO_EQUIV_NETLIST ?= $(ECO_LAYOUT_RESULTS)/6_final.v

eco-equiv: $(ECO_SYNTH_DIR)/aru.v
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/equiv
	gatesyn ref --top aru -G LANES=$(LANES) $(addprefix --lib ,$(SEQ_LIB) $(RAM_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQUIV_DIR)/equiv/findings.txt -o $(ECO_EQUIV_DIR)/equiv/ref.v $(ECO_RTL_FILES) \
	  > $(ECO_EQUIV_DIR)/equiv/ref.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/equiv/ref.log; exit 1; }
	python3 tools/remove_ports.py scan_out < $(ECO_EQUIV_NETLIST) > $(ECO_EQUIV_DIR)/equiv/netlist.v
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|' -e '/_LVT_SS_/{p;s/_LVT_SS_/_RVT_SS_/}' -e '/^hints:/d' tools/eqcheck.yml > $(ECO_EQUIV_DIR)/equiv.yml
	cd "$$(realpath $(ECO_EQUIV_DIR))" && eqcheck --config equiv.yml > equiv/eqcheck.log 2>&1; status=$$?; \
	  tail -3 equiv/eqcheck.log; exit $$status

# CHECKS
# The chains shifted through the ECO netlist, and the back end's cells counted against the release's
# synthesis, whose cell names the routed database keeps: the ECO's own cells count as added.
eco-scan:
	python3 flow/scan_shift_sim.py $(ECO_LAYOUT_RESULTS)/6_final.v $(FLOW_DIR)/scan_chains_final_$(ECO_LAYOUT_VARIANT).txt \
	  --work $(ECO_BUILD)/scan

# Cells and nets of the ECO layout against the release's, with the plan's bounds.
eco-check:
	tclsh flow/eco_check.tcl $(ECO_BASE_RESULTS)/6_final.def $(ECO_LAYOUT_RESULTS)/6_final.def $(ECO_BUILD)/check.txt
	cat $(ECO_BUILD)/check.txt | grep -v '^  .* to '

eco-cells:
	python3 flow/backend_cells.py $(ECO_LAYOUT_RESULTS)/6_final.def $(ECO_LAYOUT_RESULTS)/6_final.v \
	  $(ECO_BASE_RESULTS)/1_2_yosys.v --max-hold-cells $(MAX_HOLD_CELLS) --json $(ECO_BUILD)/backend_cells.json
