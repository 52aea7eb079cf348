export FLOW_HOME ?= /opt/orfs/flow
LANES ?= 4

include tools/tools.mk
include tools/verify.mk
include protocol/protocol.mk

SIGNOFF_CONFIG := signoff/aru.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci model-test vectors-check bench signoff-ci early flow-check signoff views clean

# CONTINUOUS INTEGRATION
# Every landing: model tests, the bench with mutants, the layout through placement, equivalence of
# the placed netlist, the early sign-off of the placed design and the floorplan check.
ci: model-test vectors-check signoff-ci place flow-check equiv-placed early floorplan-check xcheck

model-test:
	python3 model/test_aru_model.py

# The committed vectors must be the generator's output.
vectors-check:
	mkdir -p build/vectors
	python3 tests/cases/gen_vectors.py build/vectors
	cmp build/vectors/heads_random.memh tests/cases/heads_random.memh
	cmp build/vectors/heads_corner.memh tests/cases/heads_corner.memh

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_OUT)/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/aru_placed.def --out $(SIGNOFF_OUT)/early

clean:
	rm -rf build/*
