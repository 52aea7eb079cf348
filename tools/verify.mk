# FOUR-STATE RESET CHECK
VERIFY_DIR := build/verify
RTL_FILES ?= rtl/aru_pkg.sv $(filter-out rtl/aru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
XCHECK_FILES ?= $(SIM_MODELS) $(RTL_FILES) tb/aru_xcheck_tb.sv

.PHONY: xcheck

xcheck:
	mkdir -p $(VERIFY_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(VERIFY_DIR)/xcheck.f
	timeout 600 poppy sim -f $(VERIFY_DIR)/xcheck.f --top aru_xcheck_tb --seed 1 --threads 4 --timescale 1ps/10fs \
	  > $(VERIFY_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -iE 'xcheck|error|fatal' $(VERIFY_DIR)/xcheck.log | head -20; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(VERIFY_DIR)/xcheck.log
