# sundowner_amo

BUILD := build
TOP := sundowner_amo
JOBS ?= 8

.DEFAULT_GOAL := all
.PHONY: all

include tools/tools.mk
-include tools/sim.mk tools/flow.mk tools/equiv.mk
-include tb/bench.mk model/model.mk flow/flow.mk scripts/checks.mk

all: bench
