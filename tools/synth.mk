# SYNTHESIS
LANES ?= 4
SYNTH_DIR := build/synth

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth equiv

synth: $(SYNTH_DIR)/aru.v

$(SYNTH_DIR)/aru.v: tools/synth.tcl constraints/aru_func.sdc $(RTL_FILES)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with reference, netlist and stages one level below.
SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
RAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
EQUIV_NETLIST ?= $(SYNTH_DIR)/aru.v

equiv: $(EQUIV_NETLIST)
	rm -rf $(SYNTH_DIR)/equiv
	mkdir -p $(SYNTH_DIR)/equiv
	gatesyn ref --top aru -G LANES=$(LANES) $(addprefix --lib ,$(SEQ_LIB) $(RAM_LIBS)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/equiv/findings.txt -o $(SYNTH_DIR)/equiv/ref.v $(RTL_FILES) > $(SYNTH_DIR)/equiv/ref.log 2>&1
	python3 tools/remove_ports.py scan_out < $(EQUIV_NETLIST) > $(SYNTH_DIR)/equiv/netlist.v
	sed 's|@FLOW_HOME@|$(FLOW_HOME)|' tools/eqcheck.yml > $(SYNTH_DIR)/equiv.yml
	cd "$$(realpath $(SYNTH_DIR))" && eqcheck --config equiv.yml > equiv/eqcheck.log 2>&1; status=$$?; tail -3 equiv/eqcheck.log; exit $$status
