# THE FIXES' RUNS BEFORE THE FIXES
# fab_first and base_hold on each current part's RTL as released, and fab_values on each part's RTL with
# fixes/rtl.patch alone (make build/fixes/sources.txt). The target passes only if every run ends with
# failures, each of them the run's own check of the defect, and no other error or failure in the log.
# The simulator names the bench's fail task under each error that the task raises, so those lines are
# let through.
FIXES_BEFORE_DIR := build/fixes/verify

# run:tree:check, the tree as released (released) or with fixes/rtl.patch alone (first)
FIXES_BEFORE_RUNS := fab_first:released:'after a fab reset of' \
  base_hold:released:'trial [a-z0-9]*, BASE_TAG [0-9]* written' \
  fab_values:first:'read at clk_fab edge [0-9]* after a fab reset of'

.PHONY: fixes-before

fixes-before: build/fixes/sources.txt
	failed=; \
	for part in rel15 rel16 rel17; do \
	  for tree in released first; do \
	    src=$(FIXES_BEFORE)/$$part/src; [ $$tree = released ] || src=$(FIXES_BEFORE)/first/$$part/src; \
	    tests=; for run in $(FIXES_BEFORE_RUNS); do \
	      rest=$${run#*:}; [ $${rest%%:*} = $$tree ] && tests="$$tests $${run%%:*}"; \
	    done; \
	    files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f.split("/src/", 1)[1] for f in json.load(open(sys.argv[1]))["files"]))' $$part/design.json $$src); \
	    models="$$src/sim/asap7_cells.sv $$src/sim/fakeram7_128x64.sv $$src/sim/fakeram_256x64.sv"; \
	    if [ $$part = rel17 ]; then models="$$models $$src/sim/fakeregfile_64x64.sv"; fi; \
	    plusargs=; if [ $$part = rel16 ]; then plusargs=+lanes=2; fi; \
	    dir=$(FIXES_BEFORE_DIR)/$$part; [ $$tree = released ] || dir=$(FIXES_BEFORE_DIR)/first/$$part; \
	    if $(MAKE) --no-print-directory bench-sim VERIFY_DIR=$$dir BENCH_TESTS="$$tests" \
	      BENCH_PLUSARGS=$$plusargs BENCH_FILES="$$models $$files $$src/tb/aru_tb.sv"; then \
	      echo "fixes-before: $$part ($$tree) passed before the fixes"; failed="$$failed $$part-$$tree"; continue; fi; \
	    for run in $(FIXES_BEFORE_RUNS); do \
	      name=$${run%%:*}; rest=$${run#*:}; [ $${rest%%:*} = $$tree ] || continue; check=$${rest#*:}; \
	      log=$$dir/bench_$$name.log; \
	      grep -q "^BENCH FAIL $$name: " $$log && grep -q "^BENCH FAIL $$name at .*$$check" $$log \
	        || { echo "fixes-before: $$part $$name did not fail on its check"; failed="$$failed $$part-$$name"; continue; }; \
	      if grep -i -E 'error|fail|fatal' $$log | grep -v -e "$$check" -e "^BENCH FAIL $$name: " -e "^RUN test=$$name " -e 'aru_tb\.fail$$'; then \
	        echo "fixes-before: $$part $$name failed for another reason too"; failed="$$failed $$part-$$name"; fi; \
	    done; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "make fixes-before: failed:$$failed"; exit 1; fi; \
	echo "make fixes-before: fab_first and base_hold fail on their own checks in releases 1.5, 1.6 and 1.7 as released, and fab_values with fixes/rtl.patch alone"
