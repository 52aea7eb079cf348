# RELEASE 1.7 BENCH
# The derivative's bench in the four-state simulator: every run of release 1.4.1, the stream run and the
# fixes' runs, on the derivative's RTL and memory models.
REL17_BENCH_TESTS = $(BENCH_TESTS) error_info multiple stream $(FIXES_BENCH_TESTS)
REL17_STREAM_DIR := build/rel17/stream_r141

.PHONY: rel17-bench-sim rel17-stream-r141

rel17-bench-sim: $(REL17_RTL_FILES)
	$(MAKE) bench-sim VERIFY_DIR=build/rel17/verify BENCH_TESTS="$(REL17_BENCH_TESTS)" \
	  BENCH_FILES="$(REL17_SIM_MODELS) $(REL17_RTL_LIST) $(REL17_SRC)/tb/aru_tb.sv"

# The derivative's stream run on release 1.4.1's RTL, whose scalar unit waits for the stream's
# {max, sum} writes. The target passes only if the run ends with failures, each of them a waiting
# head that missed its bound, and no other error or failure in the log. The simulator names the
# bench's fail task under each error that the task raises, so those lines are let through.
rel17-stream-r141: $(REL17_RTL_FILES) $(REL141_RTL_FILES)
	if $(MAKE) bench-sim VERIFY_DIR=$(REL17_STREAM_DIR) BENCH_TESTS=stream \
	  BENCH_FILES="$(addprefix $(REL141_SRC)/,$(SIM_MODELS)) $(REL141_RTL_LIST) $(REL17_SRC)/tb/aru_tb.sv"; then \
	  echo "rel17-stream-r141: the stream run passed on release 1.4.1"; exit 1; fi
	log=$(REL17_STREAM_DIR)/bench_stream.log; \
	grep '^BENCH FAIL' $$log; \
	grep -q '^RUN test=stream ' $$log && grep -q '^BENCH FAIL stream: [0-9]* failures$$' $$log \
	  || { echo "rel17-stream-r141: the stream run did not reach its end"; exit 1; }; \
	grep -q '^BENCH FAIL stream at .*above the bound of' $$log \
	  || { echo "rel17-stream-r141: no waiting head missed its bound"; exit 1; }; \
	if grep -i -E 'error|fail|fatal' $$log | grep -v -E 'above the bound of|^BENCH FAIL stream: [0-9]+ failures$$|^RUN test=stream |aru_tb\.fail$$'; then \
	  echo "rel17-stream-r141: the stream run failed for another reason too"; exit 1; fi; \
	echo "rel17-stream-r141: the stream run failed on the bound alone, as it should on release 1.4.1"
