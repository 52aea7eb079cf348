# RELEASE 1.4.1
# A metal-only ECO of release 1.4's routed layout. The patched RTL (release 1.4's copies with the
# patches in rel141/) is synthesized with the release's script; flow/eco_spares.py derives the change
# onto the spare cells; the connections are made on a copy of the routed database in the flow variant
# r141 (flow/eco_metal_apply.tcl); the touched nets are routed on M2 to M5 with every other wire held
# (flow/eco_metal_route.py, from the DEF in an OpenROAD session) and spliced back; the flow's own
# final report and GDS follow, with no threshold swap. The ECO netlist is proved equal to the
# patched RTL.
REL141_BUILD := build/rel141
REL141_SRC := $(REL141_BUILD)/src
REL141_SYNTH_DIR := $(REL141_BUILD)/synth
REL141_RTL_FILES := $(addprefix $(REL141_SRC)/,$(RTL_FILES))
REL141_VARIANT := r141
REL141_RESULTS := $(FLOW_DIR)/results/asap7/aru/$(REL141_VARIANT)
REL141_LOGS := $(FLOW_DIR)/logs/asap7/aru/$(REL141_VARIANT)
REL141_CHANGE := $(REL141_BUILD)/change.tcl
REL141_LAYERS := M2 M5

.PHONY: rel141-synth rel141-derive rel141-layout rel141-equiv

rel141-synth: $(REL141_SYNTH_DIR)/aru.v

$(REL141_SYNTH_DIR)/aru.v: tools/synth.tcl constraints/aru_func.sdc $(REL141_RTL_FILES)
	rm -rf $(REL141_SYNTH_DIR)
	mkdir -p $(REL141_SYNTH_DIR)
	gatesyn tools/synth.tcl $(REL141_SYNTH_DIR) $(LANES) $(REL141_RTL_FILES) > $(REL141_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(REL141_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(REL141_SYNTH_DIR)/synth.log

# CHANGE
rel141-derive: $(REL141_CHANGE)

$(REL141_CHANGE): flow/eco_spares.py flow/eco_derive.py $(REL141_SYNTH_DIR)/aru.v
	test -s $(REL14_RESULTS)/6_final.v -a -s $(REL14_SPARES)
	rm -rf $(REL141_BUILD)/derive
	python3 flow/eco_spares.py --old $(REL14_RESULTS)/6_final.v --old-synthesis $(REL14_RESULTS)/1_2_yosys.v \
	  --new $(REL141_SYNTH_DIR)/aru.v --def $(REL14_RESULTS)/6_final.def --spares $(REL14_SPARES) \
	  --liberty $(ECO_LIBERTY) --rtl-old $(REL14_SRC)/rtl --rtl-new $(REL141_SRC)/rtl --work $(REL141_BUILD)/derive \
	  --change $@.tmp --report $(REL141_BUILD)/change.txt --used $(REL141_BUILD)/spares_used.txt
	mv $@.tmp $@

# LAYOUT
REL141_FLOW = $(FLOW) FLOW_VARIANT=$(REL141_VARIANT) ECO_CHANGE=$(CURDIR)/$(REL141_CHANGE) VT_SWAP=0

rel141-layout: $(REL141_CHANGE)
	rm -rf $(REL141_RESULTS) $(REL141_LOGS) $(FLOW_DIR)/objects/asap7/aru/$(REL141_VARIANT) \
	  $(FLOW_DIR)/reports/asap7/aru/$(REL141_VARIANT)
	mkdir -p $(REL141_RESULTS) $(REL141_LOGS)
	cp $(REL14_RESULTS)/6_final.odb $(REL141_RESULTS)/6_0_eco_base.odb
	cp $(REL14_RESULTS)/6_final.sdc $(REL141_RESULTS)/6_0_eco_base.sdc
	cp $(REL14_RESULTS)/1_2_yosys.sdc $(REL141_RESULTS)/1_2_yosys.sdc
	cp $(REL141_SYNTH_DIR)/aru.v $(REL141_RESULTS)/1_2_yosys.v
	$(REL141_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal_apply.tcl RUN_LOG_NAME_STEM=6_0_eco_apply
	grep -q '^ECO CONNECTED' $(REL141_LOGS)/6_0_eco_apply.log
	ECO_PATCHED_DEF=$(REL141_RESULTS)/6_0_eco_patched.def ECO_NETS=$(REL141_RESULTS)/6_0_eco_nets.txt \
	  ECO_ROUTED_DEF=$(REL141_RESULTS)/6_0_eco_routed.def ECO_LAYERS="$(REL141_LAYERS)" ECO_THREADS=$(FLOW_THREADS) \
	  ECO_BRANCHES=$(REL141_RESULTS)/6_0_eco_branches.txt ECO_BRANCH_OUT=$(REL141_RESULTS)/6_0_eco_branch_nets.txt \
	  timeout 3600 openroad -python -no_splash -exit flow/eco_metal_route.py > $(REL141_LOGS)/6_0_eco_route.log 2>&1 \
	  || { tail -20 $(REL141_LOGS)/6_0_eco_route.log; exit 1; }
	grep -q '^ECO ROUTE: done' $(REL141_LOGS)/6_0_eco_route.log
	! grep -E '^\[ERROR' $(REL141_LOGS)/6_0_eco_route.log
	python3 flow/eco_metal_splice.py $(REL141_RESULTS)/6_0_eco_patched.def $(REL141_RESULTS)/6_0_eco_routed.def \
	  $(REL141_RESULTS)/6_0_eco_nets.txt --branches $(REL141_RESULTS)/6_0_eco_branch_nets.txt \
	  -o $(REL141_RESULTS)/6_0_eco_spliced.def
	$(REL141_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal_import.tcl RUN_LOG_NAME_STEM=6_0_eco_import
	grep -q '^ECO IMPORTED' $(REL141_LOGS)/6_0_eco_import.log
	cp $(REL141_RESULTS)/6_0_eco_base.sdc $(REL141_RESULTS)/6_1_fill.sdc
	cp $(REL141_RESULTS)/6_1_fill.sdc $(REL141_RESULTS)/6_final.sdc
	$(REL141_FLOW) do-6_report do-gds
	! grep -E '^\[ERROR' $(REL141_LOGS)/6_report.log
	test -s $(REL141_RESULTS)/6_final.def && test -s $(REL141_RESULTS)/6_final.gds

# EQUIVALENCE
# The ECO layout's netlist against the patched RTL, as release 1.4's job.
REL141_EQUIV_DIR := $(REL141_BUILD)/equiv
rel141-equiv: $(REL141_SYNTH_DIR)/aru.v
	rm -rf $(REL141_EQUIV_DIR)
	mkdir -p $(REL141_EQUIV_DIR)/equiv
	gatesyn ref --top aru -G LANES=$(LANES) $(addprefix --lib ,$(SEQ_LIB) $(TIE_LIB) $(RAM_LIBS)) --remove-port scan_out \
	  --findings $(REL141_EQUIV_DIR)/equiv/findings.txt -o $(REL141_EQUIV_DIR)/equiv/ref.v $(REL141_RTL_FILES) \
	  > $(REL141_EQUIV_DIR)/equiv/ref.log 2>&1 || { tail -20 $(REL141_EQUIV_DIR)/equiv/ref.log; exit 1; }
	python3 tools/remove_ports.py scan_out < $(REL141_RESULTS)/6_final.v > $(REL141_EQUIV_DIR)/equiv/netlist.v
	sed -e 's|@FLOW_HOME@|$(FLOW_HOME)|' -e '/_LVT_SS_/{p;s/_LVT_SS_/_RVT_SS_/}' -e '/^hints:/d' tools/eqcheck.yml \
	  > $(REL141_EQUIV_DIR)/equiv.yml
	cd "$$(realpath $(REL141_EQUIV_DIR))" && eqcheck --config equiv.yml > equiv/eqcheck.log 2>&1; status=$$?; \
	  tail -3 equiv/eqcheck.log; exit $$status
