# TWO-LANE BENCH
# The bench cannot set the DUT's parameter, so the RTL is copied and its top-level default changed.
LANES2_DIR := build/lanes2
LANES2_RUNS := shuffle corner numeric backpressure errors window enable core_reset fab_reset protocol ahb workload
CORE_PERIOD_NS := 0.941176

.PHONY: lanes2

lanes2:
	rm -rf $(LANES2_DIR)/rtl
	mkdir -p $(LANES2_DIR)
	cp -r rtl $(LANES2_DIR)/rtl
	sed -i 's/parameter int LANES = 4/parameter int LANES = 2/' $(LANES2_DIR)/rtl/aru.sv
	grep -q 'parameter int LANES = 2' $(LANES2_DIR)/rtl/aru.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module aru_tb -Mdir $(LANES2_DIR)/obj -o aru_tb \
	  $(LANES2_DIR)/rtl/aru_pkg.sv $$(ls $(LANES2_DIR)/rtl/*.sv | grep -v aru_pkg.sv) \
	  sim/*.sv tb/aru_tb.sv > $(LANES2_DIR)/build.log 2>&1 || { tail -20 $(LANES2_DIR)/build.log; exit 1; }
	status=0; for run in $(LANES2_RUNS); do \
	  timeout 120 $(LANES2_DIR)/obj/aru_tb +test=$$run +lanes=2 +period_ns=$(CORE_PERIOD_NS) > $(LANES2_DIR)/$$run.log 2>&1; \
	  if grep -v '^- ' $(LANES2_DIR)/$$run.log | tail -1 | grep -q '^BENCH PASS$$' && \
	     ! grep -q 'BENCH FAIL\|%Error' $(LANES2_DIR)/$$run.log; then echo "PASS $$run"; \
	  else echo "FAIL $$run"; grep -m 3 'BENCH FAIL' $(LANES2_DIR)/$$run.log; status=1; fi; \
	done; \
	grep -h '^FIGURE head_cycles' $(LANES2_DIR)/workload.log || status=1; \
	exit $$status
