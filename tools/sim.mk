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
