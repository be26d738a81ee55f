# simulator and layout-tool rules of the project's own checks; the rest is in scripts/checks.mk

CHECK_SIM = timeout $(CHECK_MINUTES)m $(SIM) sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4
CHECK_MINUTES ?= 30

# the simulator reports $error lines as "ERROR: FILE:LINE: TEXT"
sim_result = sed -n -e 's/^ERROR: [^ ]*: \($(1): FAIL.*\)/\1/p' -e '/^$(1): pass/p' $(2) | tail -n 1

.PHONY: check-scan check-reset-x check-power-sim

# scan shift through every chain
check-scan: $(CELL_MODELS) $(CHECK_NETLIST) $(SCAN_REPORT)
	mkdir -p $(CHECKS_DIR)/scan
	$(CHECK_SIM) --top scan_shift_tb --cache $(CHECKS_DIR)/scan/cache $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) \
		scripts/scan_shift_tb.sv +chains=$(SCAN_REPORT) > $(CHECKS_DIR)/scan/$(CHECK_TAG).log 2>&1; \
		status=$$?; result=$$($(call sim_result,scan_shift,$(CHECKS_DIR)/scan/$(CHECK_TAG).log)); \
		echo "$${result:-scan_shift: FAIL, no result line (exit $$status), see $(CHECKS_DIR)/scan/$(CHECK_TAG).log}"; \
		[ $$status -eq 0 ] && echo "$$result" | grep -q '^scan_shift: pass'

# control outputs after each reset, four-state
check-reset-x: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)/reset_x
	$(CHECK_SIM) --top reset_x_tb --cache $(CHECKS_DIR)/reset_x/cache $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) \
		scripts/reset_x_tb.sv > $(CHECKS_DIR)/reset_x/$(CHECK_TAG).log 2>&1; \
		status=$$?; result=$$($(call sim_result,reset_x,$(CHECKS_DIR)/reset_x/$(CHECK_TAG).log)); \
		echo "$${result:-reset_x: FAIL, no result line (exit $$status), see $(CHECKS_DIR)/reset_x/$(CHECK_TAG).log}"; \
		[ $$status -eq 0 ] && echo "$$result" | grep -q '^reset_x: pass'

# the bench's workload on the netlist, with every net dumped for power
$(CHECKS_DIR)/power/workload.vcd: $(CELL_MODELS) $(CHECK_NETLIST) $(BENCH_NETLIST_FILES) $(BENCH_CASES)
	mkdir -p $(CHECKS_DIR)/power
	rm -f $@ $(CHECKS_DIR)/power/workload.log
	$(CHECK_SIM) --top $(BENCH_TOP) --cache $(CHECKS_DIR)/power/cache $(addprefix -I,$(BENCH_INC)) \
		$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) $(BENCH_NETLIST_FILES) -vcd $@.part \
		+test=workload +period_ns=$(BENCH_PERIOD) > $(CHECKS_DIR)/power/workload.log 2>&1 \
		|| (tail -n 5 $(CHECKS_DIR)/power/workload.log; echo "power: FAIL, the workload did not run on $(CHECK_NETLIST)"; exit 1)
	grep -v '^- ' $(CHECKS_DIR)/power/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
		|| (echo "power: FAIL, the workload does not pass on $(CHECK_NETLIST)"; exit 1)
	mv $@.part $@

# an ordinary clock tree on the placed design, for the region table until the
# flow builds the planned trunk
$(CHECKS_DIR)/clock/quick_tree.def: $(PNR_DIR)/3_place.odb scripts/clock_quick_tree.tcl
	mkdir -p $(dir $@)
	PLACED=$< OUT=$@ THREADS=4 $(PNR) -exit scripts/clock_quick_tree.tcl > $(CHECKS_DIR)/clock/quick_tree.log 2>&1 \
		|| (tail -n 5 $(CHECKS_DIR)/clock/quick_tree.log; echo "clock_regions: FAIL, no clock tree on $<"; exit 1)
