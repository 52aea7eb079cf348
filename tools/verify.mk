# FOUR-STATE RESET CHECK
VERIFY_DIR := build/verify
RTL_FILES ?= rtl/aru_pkg.sv $(filter-out rtl/aru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
XCHECK_FILES ?= $(SIM_MODELS) $(RTL_FILES) tb/aru_xcheck_tb.sv

.PHONY: xcheck bench-sim

xcheck:
	mkdir -p $(VERIFY_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(VERIFY_DIR)/xcheck.f
	timeout 600 poppy sim -f $(VERIFY_DIR)/xcheck.f --top aru_xcheck_tb --seed 1 --threads 4 --timescale 1ps/10fs \
	  > $(VERIFY_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -iE 'xcheck|error|fatal' $(VERIFY_DIR)/xcheck.log | head -20; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(VERIFY_DIR)/xcheck.log

# THE BENCH IN THE FOUR-STATE SIMULATOR
# The same twelve runs that sign-off's bench check runs in Verilator; each must end in BENCH PASS.
BENCH_TESTS := shuffle corner numeric protocol backpressure errors window enable core_reset fab_reset ahb workload
BENCH_FILES ?= $(SIM_MODELS) $(RTL_FILES) tb/aru_tb.sv
# The two-lane derivative's runs add +lanes=2.
BENCH_PLUSARGS ?=

bench-sim:
	mkdir -p $(VERIFY_DIR)
	printf '%s\n' $(BENCH_FILES) > $(VERIFY_DIR)/bench.f
	failed=; for test in $(BENCH_TESTS); do \
	  timeout 900 poppy sim -f $(VERIFY_DIR)/bench.f --top aru_tb --seed 1 --threads 4 --timescale 1ns/1ps \
	    +test=$$test +period_ns=0.941176 $(BENCH_PLUSARGS) > $(VERIFY_DIR)/bench_$$test.log 2>&1; status=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(VERIFY_DIR)/bench_$$test.log | tail -1); \
	  echo "$$test: exit $$status, $${result:-no BENCH line}"; \
	  if [ $$status -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench in the simulator failed:$$failed"; exit 1; fi; echo "bench in the simulator: $(words $(BENCH_TESTS)) of $(words $(BENCH_TESTS)) passed"
