# BANK-PORT TURNS AT TWO LANES
# The derivative's RTL with the turn monitor bound into the scheduler (tb/sched_monitor.sv), under
# the bench's runs with the most contests for the banks. Each run must end in BENCH PASS and SCHED
# PASS. sched-check-bad gives the monitor a copy of the RTL in which writes always win, and passes
# only if the monitor reports a miss on it; the bench then stops on head_cycles before its end.
SCHED_DIR := build/rel16/sched
SCHED_RUNS := workload backpressure shuffle
SCHED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("rel16/design.json"))["files"]))')
SCHED_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module aru_tb -o aru_tb

.PHONY: sched-check sched-check-bad

sched-check: $(REL16_RTL_FILES)
	rm -rf $(SCHED_DIR)/good; mkdir -p $(SCHED_DIR)/good
	$(SCHED_BUILD) -Mdir $(SCHED_DIR)/good/obj $(SCHED_RTL) $(REL16_SRC)/sim/*.sv $(REL16_SRC)/tb/aru_tb.sv tb/sched_monitor.sv \
	  > $(SCHED_DIR)/good/build.log 2>&1 || { tail -20 $(SCHED_DIR)/good/build.log; exit 1; }
	status=0; for run in $(SCHED_RUNS); do \
	  timeout 300 $(SCHED_DIR)/good/obj/aru_tb +test=$$run +lanes=2 > $(SCHED_DIR)/good/$$run.log 2>&1; \
	  grep -h '^SCHED contests' $(SCHED_DIR)/good/$$run.log; \
	  if grep -q '^BENCH PASS$$' $(SCHED_DIR)/good/$$run.log && grep -q '^SCHED PASS$$' $(SCHED_DIR)/good/$$run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

sched-check-bad: $(REL16_RTL_FILES)
	rm -rf $(SCHED_DIR)/bad; mkdir -p $(SCHED_DIR)/bad/rtl
	cp $(SCHED_RTL) $(SCHED_DIR)/bad/rtl/
	sed -i 's/assign read_grant = read_ready \&\& (!write_request || !last_was_read);/assign read_grant = read_ready \&\& !write_request;/' \
	  $(SCHED_DIR)/bad/rtl/aru_bank_sched.sv
	! cmp -s $(SCHED_DIR)/bad/rtl/aru_bank_sched.sv $(REL16_SRC)/rtl/aru_bank_sched.sv
	$(SCHED_BUILD) -Mdir $(SCHED_DIR)/bad/obj $(addprefix $(SCHED_DIR)/bad/rtl/,$(notdir $(SCHED_RTL))) $(REL16_SRC)/sim/*.sv \
	  $(REL16_SRC)/tb/aru_tb.sv tb/sched_monitor.sv > $(SCHED_DIR)/bad/build.log 2>&1 || { tail -20 $(SCHED_DIR)/bad/build.log; exit 1; }
	timeout 300 $(SCHED_DIR)/bad/obj/aru_tb +test=workload +lanes=2 > $(SCHED_DIR)/bad/workload.log 2>&1; \
	grep -h '^SCHED' $(SCHED_DIR)/bad/workload.log | head -3; \
	if grep -q -E '^SCHED (MISS|FAIL)' $(SCHED_DIR)/bad/workload.log; then echo "sched-check-bad: writes always winning failed, as they should"; \
	else echo "sched-check-bad: the monitor missed writes always winning"; exit 1; fi
