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
