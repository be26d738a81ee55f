# sundowner_amo

BUILD := build
TOP := sundowner_amo
CONFIG := signoff/$(TOP).toml
JOBS ?= 8

.DEFAULT_GOAL := all
.PHONY: all ci ci-function ci-flow ci-equiv ci-early ci-floorplan

include tools/tools.mk
-include tools/sim.mk tools/flow.mk tools/equiv.mk
-include tb/bench.mk model/model.mk flow/flow.mk scripts/checks.mk scripts/hold.mk tests/proofs/proofs.mk

all: bench

# continuous integration
ci:
	bash .ci/run

# the function checks in three runs side by side, each in its own folder
CI_FUNCTION_JOBS ?= 3
.PHONY: ci-bench ci-coverage ci-mutants
ci-function: ci-bench ci-coverage ci-mutants

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(CI_FUNCTION_JOBS) --out $(BUILD)/ci/bench

ci-coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(CI_FUNCTION_JOBS) --out $(BUILD)/ci/coverage

ci-mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(CI_FUNCTION_JOBS) --out $(BUILD)/ci/mutants

ci-flow: place

ci-equiv: equiv

ci-early: early

ci-floorplan: check-floorplan check-floorplan-test

