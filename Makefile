# sundowner_amo

BUILD := build
TOP := sundowner_amo
CONFIG := signoff/$(TOP).toml
ECO_CONFIG := signoff/$(TOP)_eco1.toml
JOBS ?= 8

.DEFAULT_GOAL := all
.PHONY: all ci ci-function ci-flow ci-equiv ci-early ci-floorplan ci-eco

include tools/tools.mk
-include tools/sim.mk tools/flow.mk tools/equiv.mk tools/eco.mk
-include tb/bench.mk model/model.mk flow/flow.mk eco/eco.mk scripts/checks.mk tests/proofs/proofs.mk

all: bench

# continuous integration
ci:
	bash .ci/run

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/ci/function

ci-flow: place

ci-equiv: equiv

ci-early: early

ci-floorplan: check-floorplan check-floorplan-test

# release 1.2, the ECO: its patched sources against the lock, design and bench checks
ci-eco: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/ci/eco
