# testbench: every run of design.json's bench key, built and run in Verilator

BENCH_DIR := $(BUILD)/bench
bench_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); $(1)')

BENCH_TOP := $(call bench_json,print(d["bench"]["top"]))
BENCH_RTL ?= $(call bench_json,print(" ".join(d["files"])))
# The event probe reads the RTL's internal names, so the project's own RTL
# benches bind it and netlist simulations take the bench without it.
BENCH_PROBE := tb/amo_event_probe.sv
BENCH_NETLIST_FILES := $(call bench_json,print(" ".join(d["bench"]["files"])))
BENCH_FILES := $(BENCH_NETLIST_FILES) $(BENCH_PROBE)
BENCH_INC := $(call bench_json,print(" ".join(d["bench"]["inc"])))
BENCH_RUNS := $(call bench_json,print(" ".join(p.lstrip("+").replace(" +", ",") for p in d["bench"]["plusargs"])))
BENCH_PERIOD := $(call bench_json,print(d["clocks"][0]["period_ns"]))
BENCH_MODELS := $(sort $(wildcard macros/*.sv macros/*.v))
BENCH_CASES := $(wildcard tests/cases/*.svh)
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# run name to plusargs: test=random,seed=2 gives +test=random +seed=2
bench_args = +$(subst $(comma), +,$(1)) +period_ns=$(BENCH_PERIOD)
comma := ,

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_CASES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps --output-split-cfuncs 1000 \
	  --top-module $(BENCH_TOP) $(addprefix -I,$(BENCH_INC)) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1)

# a run passes when its last line, before the simulator's own report, is BENCH PASS
bench: $(BENCH_BINARY)
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  begin=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-28s %6.2f s  %s\n' "$$run" "$$seconds" "$$last"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/    /'; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# runs outside the sign-off list: the stress of one half-line port, and the latency bound
# lowered to 5 cycles, which must fail
.PHONY: bench-stress bench-latency-bad

bench-stress: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=half_stress +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/half_stress.log 2>&1; \
	grep '^FIGURE' $(BENCH_DIR)/half_stress.log; \
	[ "$$(grep -v '^- ' $(BENCH_DIR)/half_stress.log | tail -n 1)" = "BENCH PASS" ]

bench-latency-bad: $(BENCH_BINARY)
	@$(BENCH_BINARY) +test=workload +latency_bound=5 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/latency_bad.log 2>&1; \
	grep -q 'over the bound of 5' $(BENCH_DIR)/latency_bad.log && \
	[ "$$(grep -v '^- ' $(BENCH_DIR)/latency_bad.log | tail -n 1)" != "BENCH PASS" ] && echo "latency bound of 5 failed as it must"
