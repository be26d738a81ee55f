# the project's own checks of what sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
CHECK_TAG ?= design
CHECK_NETLIST ?= $(PNR_DIR)/3_place.v
CHECK_DEF ?= $(PNR_DIR)/3_place.def
CHECK_SPEF ?=
CLOCK_DEF ?= $(CHECKS_DIR)/clock/quick_tree.def
CLOCK_NOTE ?= quick tree on the placed design
POWER_LOG ?= $(CHECKS_DIR)/power/workload.log
SCAN_REPORT ?= $(PNR_DIR)/scan_chains.rpt
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v
MACRO_MODELS := $(sort $(wildcard macros/*.sv))

-include tools/checks.mk

.PHONY: checks check-selftest check-gating check-slvt check-clock check-power check-ir check-v0-m1 check-latency

# outline and utilization are held by check-floorplan
checks: check-scan check-reset-x check-gating check-slvt check-clock check-power check-ir check-v0-m1 check-floorplan check-latency \
	check-hold-repair

# run a script in OpenROAD and print its result line
openroad_check = \
	mkdir -p $(CHECKS_DIR)/$(1); \
	$(2) $(OPENROAD) -exit -no_init scripts/$(3) > $(CHECKS_DIR)/$(1)/$(CHECK_TAG).log 2>&1; \
	status=$$?; result=$$(grep '^$(1): ' $(CHECKS_DIR)/$(1)/$(CHECK_TAG).log | tail -n 1); \
	echo "$${result:-$(1): FAIL, no result line (exit $$status), see $(CHECKS_DIR)/$(1)/$(CHECK_TAG).log}"; \
	[ $$status -eq 0 ] && echo "$$result" | grep -q '^$(1): pass'

# core_clk flops behind a regional gate
check-gating: $(CHECK_NETLIST)
	@python3 scripts/check_gating.py $(CHECK_NETLIST)

# SLVT share of the placed cells
check-slvt: $(CHECK_DEF)
	@$(call openroad_check,slvt,DEF=$(CHECK_DEF) EDIT=$(CHECK_EDIT),check_cells.tcl)

# insertion delay and skew by region; CLOCK_DEF and CHECK_SPEF name the routed
# design once it exists, and the table is a hand-off view
check-clock: $(CLOCK_DEF)
	@$(call openroad_check,clock_regions,DEF=$(CLOCK_DEF) SPEF=$(CHECK_SPEF) EDIT=$(CHECK_EDIT) NOTE="$(CLOCK_NOTE)" \
		TABLE=$(CHECKS_DIR)/clock_regions/$(CHECK_TAG).rst,clock_regions.tcl)

# idle against full-load cell power, from the workload's windows
check-power: $(CHECKS_DIR)/power/workload.vcd $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)/power/$(CHECK_TAG)
	@python3 scripts/vcd_window.py $< $(BENCH_TOP).dut $(POWER_LOG) $(CHECKS_DIR)/power/$(CHECK_TAG)/
	@$(call openroad_check,power,DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) IDLE=$(CHECKS_DIR)/power/$(CHECK_TAG)/idle.vcd \
		LOAD=$(CHECKS_DIR)/power/$(CHECK_TAG)/load.vcd,power_windows.tcl)

# static drop of each rail from the bump sites on the routed database, with
# the full-load window that check-power writes for it (CHECK_TAG=routed)
IR_DEF ?= $(PNR_DIR)/6_final.def
IR_SPEF ?= $(PNR_DIR)/6_final.spef
IR_ACTIVITY ?= $(CHECKS_DIR)/power/routed/load.vcd
IR_BUMPS ?= signoff/sundowner_amo.bumps.toml

check-ir:
	@$(call openroad_check,ir_drop,DEF=$(IR_DEF) SPEF=$(IR_SPEF) ACTIVITY=$(IR_ACTIVITY) BUMPS=$(IR_BUMPS) \
		OUT=$(CHECKS_DIR)/ir_drop/$(CHECK_TAG),ir_drop.tcl)

# One rule of the kit's deck, V0.M1.AUX.3 (V0 as wide as its M1), over every
# tile of the routed GDS, where the sign-off deck reads a sample of windows.
# A diagnostic of the project: sign-off's own deck gives the verdict.
V0_GDS ?= $(PNR_DIR)/6_final.gds
V0_WIDEN ?= 0
V0_OUT = $(abspath $(CHECKS_DIR))/v0_m1/$(CHECK_TAG)

check-v0-m1:
	@mkdir -p $(CHECKS_DIR)/v0_m1; rm -f $(V0_OUT).lyrdb $(V0_OUT).log
	@klayout -b -r scripts/v0_m1.drc -rd gds=$(V0_GDS) -rd report=$(V0_OUT).lyrdb -rd threads=$(JOBS) \
		-rd widen=$(V0_WIDEN) > $(V0_OUT).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then echo "v0_m1: FAIL, the rule run stopped (exit $$status), see $(V0_OUT).log"; exit 1; fi; \
	python3 scripts/v0_m1_result.py $(V0_OUT).log $(V0_OUT).lyrdb

# Owned-line latency from the design's events: the workload run with the event
# probe. The bound may be lowered to see the check fail, never raised.
LATENCY_BOUND ?= 10

check-latency: $(BENCH_BINARY)
	@mkdir -p $(CHECKS_DIR)/latency
	@$(BENCH_BINARY) +test=workload +latency_bound=$(LATENCY_BOUND) +period_ns=$(BENCH_PERIOD) \
		> $(CHECKS_DIR)/latency/$(CHECK_TAG).log 2>&1; \
	python3 scripts/latency_result.py $(CHECKS_DIR)/latency/$(CHECK_TAG).log $(LATENCY_BOUND)

# Kit cell models renamed for the L and SL libraries. The project's own ICG
# model replaces the kit's. Flop outputs get 10 ps, because a flop behind a
# clock gate sees its edge a few zero-time steps after an ungated one and
# would otherwise take its new value.
$(CHECKS_DIR)/cells/asap7_%.v: $(wildcard $(KIT_MODELS)/*.v)
	mkdir -p $(dir $@)
	cat $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_MODELS)/empty.v \
		| sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		      -e '/^module ICGx4_ASAP7_75t_$* /,/^endmodule/d' \
		      -e 's/^\tbuf (\(QN\?\), int_fwire_\(IQN\?\));/\tbuf #0.01 (\1, int_fwire_\2);/' > $@
	grep -q 'buf #0.01 (QN' $@

# each check must fail on its bad input
expect_failure = \
	if $(MAKE) --no-print-directory $(1) CHECK_TAG=bad $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; then \
		tail -n 3 $(CHECKS_DIR)/selftest/$(1).log; echo "selftest: $(1) passed a bad input"; exit 1; \
	elif grep -q '^$(3): FAIL' $(CHECKS_DIR)/selftest/$(1).log; then \
		echo "selftest: $(1) fails on its bad input, as it must: $$(grep -m 1 '^$(3): FAIL' $(CHECKS_DIR)/selftest/$(1).log)"; \
	else \
		tail -n 5 $(CHECKS_DIR)/selftest/$(1).log; echo "selftest: $(1) failed without its result line"; exit 1; \
	fi

check-selftest: $(CHECK_NETLIST)
	mkdir -p $(CHECKS_DIR)/selftest
	sed -f tests/cases/scan_swap.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/selftest/scan_swap.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/selftest/scan_swap.v
	$(call expect_failure,check-scan,CHECK_NETLIST=$(CHECKS_DIR)/selftest/scan_swap.v,scan_shift)
	sed -f tests/cases/reset_gate_enable.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/selftest/reset_gate_enable.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/selftest/reset_gate_enable.v
	$(call expect_failure,check-reset-x,CHECK_NETLIST=$(CHECKS_DIR)/selftest/reset_gate_enable.v,reset_x)
	$(call expect_failure,check-gating,CHECK_NETLIST=tests/cases/gating_bad.v,gating)
	$(call expect_failure,check-slvt,CHECK_EDIT=tests/cases/slvt_bad.tcl,slvt)
	$(call expect_failure,check-clock,CHECK_EDIT=tests/cases/clock_cpl_load.tcl,clock_regions)
	$(call expect_failure,check-power,POWER_LOG=tests/cases/power_busy_idle.log,power)
	@test -s $(IR_ACTIVITY) || { echo "selftest: check-ir needs the full-load activity that make checks writes ($(IR_ACTIVITY))"; exit 1; }
	$(call expect_failure,check-ir,IR_BUMPS=tests/cases/ir_single_bump.toml,ir_drop)
	$(call expect_failure,check-v0-m1,V0_WIDEN=1,v0_m1)
	$(call expect_failure,check-latency,LATENCY_BOUND=9,latency)
	$(call expect_failure,check-hold-repair,HOLD_SCAN_MOST=0 HOLD_OUT=$(CHECKS_DIR)/selftest/hold,hold_repair)
	@# the figure's own path: the passing run's log read against a bound of 9
	@test -s $(CHECKS_DIR)/latency/routed.log || { echo "selftest: the latency figure case needs the log that make checks writes ($(CHECKS_DIR)/latency/routed.log)"; exit 1; }
	@if python3 scripts/latency_result.py $(CHECKS_DIR)/latency/routed.log 9 > $(CHECKS_DIR)/selftest/latency_figure.log; then \
		cat $(CHECKS_DIR)/selftest/latency_figure.log; echo "selftest: the latency result passed a figure over its bound"; exit 1; \
	elif grep -q '^latency: FAIL.*over the bound of 9' $(CHECKS_DIR)/selftest/latency_figure.log; then \
		echo "selftest: the latency result fails on a figure over its bound, as it must: $$(cat $(CHECKS_DIR)/selftest/latency_figure.log)"; \
	else \
		cat $(CHECKS_DIR)/selftest/latency_figure.log; echo "selftest: the latency result failed without naming the figure"; exit 1; \
	fi
