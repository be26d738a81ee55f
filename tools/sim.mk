# testbench runs in the simulator, four-state

SIM_BENCH_DIR = $(BUILD)/bench/sim

.PHONY: bench-sim

bench-sim:
	@mkdir -p $(SIM_BENCH_DIR)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  $(SIM) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 2 --build-threads 2 \
	    --cache $(SIM_BENCH_DIR)/cache $(addprefix -I,$(BENCH_INC)) \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $$args > $(SIM_BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-28s %s\n' "$$run" "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# The bound's assertion over many seeds, with the event probe: fabric stress
# at 60 seeds and three line counts, every other run at 12.
SWEEP_DIR = $(BUILD)/sweep

.PHONY: latency-sweep
latency-sweep:
	@rm -rf $(SWEEP_DIR) && mkdir -p $(SWEEP_DIR)
	@status=0; runs=0; \
	for args in $$(for seed in $$(seq 1 60); do for lines in 6 12 24; do echo "+test=fabric_stress,+seed=$$seed,+lines=$$lines"; done; done; \
	             for test in workload snoop same_line ops reset_link reset_core reset_ring reset_all cex ring; do \
	               for seed in $$(seq 1 12); do echo "+test=$$test,+seed=$$seed"; done; done); do \
	  $(SIM) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 2 --build-threads 4 --cache $(SWEEP_DIR)/cache \
	    $(addprefix -I,$(BENCH_INC)) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $$(echo $$args | tr , ' ') \
	    +period_ns=$(BENCH_PERIOD) > $(SWEEP_DIR)/run.log 2>&1; \
	  last=$$(grep -v '^- ' $(SWEEP_DIR)/run.log | tail -n 1); runs=$$((runs + 1)); \
	  echo "$$args $$(grep '^event probe' $(SWEEP_DIR)/run.log | sed 's/event probe: \([0-9]*\) .*worst \([0-9]*\) cycles;.*/\1 \2/') $$last" >> $(SWEEP_DIR)/sweep.txt; \
	  [ "$$last" = "BENCH PASS" ] || { status=1; echo "sweep: FAIL $$args: $$last"; }; \
	done; \
	awk '{n += $$2; if ($$3 > worst) worst = $$3} END {printf "sweep: %d runs, %d requests under the bound'"'"'s conditions, worst %d cycles\n", NR, n, worst}' $(SWEEP_DIR)/sweep.txt; \
	exit $$status
