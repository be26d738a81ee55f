# flow targets that name no tool

OPENROAD ?= openroad
PLACED_DEF := $(PNR_DIR)/3_place.def

.PHONY: check-floorplan check-floorplan-test picture early scan-constraints pin-order

# pin order from the port tables of the interface
pin-order:
	tclsh scripts/pin_order.tcl doc/interface.rst flow/sundowner_amo/pin_order.tcl

# the placed design against the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 || (grep -E '^FAIL|rror' $(PNR_DIR)/check_floorplan.log; exit 1)
	grep -E '^(utilization|chains|floorplan check)' $(PNR_DIR)/check_floorplan.log

# the check must fail on the broken copy in tests/cases
check-floorplan-test: $(PLACED_DEF)
	DEF=$(PLACED_DEF) EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_bad.log 2>&1; \
		status=$$?; grep -E '^FAIL' $(PNR_DIR)/check_floorplan_bad.log; \
		if [ $$status -eq 1 ] && grep -q '^floorplan check: [0-9]* failures' $(PNR_DIR)/check_floorplan_bad.log; then echo "floorplan check fails on the broken copy, as it must"; else echo "floorplan check passed a broken copy"; exit 1; fi

# chain numbers of each clock for the shift constraints
scan-constraints: $(PNR_DIR)/3_place.odb
	cp $(PNR_DIR)/scan_chains.tcl constraints/scan_chains.tcl

picture: $(PNR_DIR)/3_place.png
$(PNR_DIR)/3_place.png: $(PLACED_DEF) scripts/picture.tcl
	DEF=$(PLACED_DEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || (tail $(PNR_DIR)/picture.log; exit 1)

# constraints of both modes against the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACED_DEF)

.PHONY: gds layout
gds: $(PNR_DIR)/6_final.gds
layout: gds

$(PNR_DIR)/gds_inputs.sha: FORCE
	$(call digest,flow/lib/merge_gds.py)

# GDS merged with the cells' layouts; the macros have none and stay empty
PLATFORM := $(FLOW_HOME)/platforms/asap7
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(PNR_DIR)/gds_inputs.sha
	klayout -zz -r flow/lib/merge_gds.py -rd def_file=$(PNR_DIR)/6_final.def \
		-rd lefs=$(PLATFORM)/lef/asap7_tech_1x_201209.lef,$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(PLATFORM)/lef/fakeregfile_64x64.lef,$(PLATFORM)/lef/fakeram7_64x256.lef \
		-rd gds=$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds,$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
		-rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd 'empty=fake(ram|regfile).*' -rd out=$@ > $(PNR_DIR)/6_final_gds.log 2>&1 || (tail $(PNR_DIR)/6_final_gds.log; exit 1)
	grep '^merge:' $(PNR_DIR)/6_final_gds.log

# hand-off views of the routed block; the region table is handed off with
# whatever it shows, and a missing table stops the rule
VIEW_PNR ?= $(PNR_DIR)
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(BUILD)/views_work
VIEW_CORNERS := slow typical fast
VIEW_THREADS ?= 4

# ports whose model figures are compared with the routed block, with their clocks
VIEW_PORTS := fab_own_valid:core_clk fab_wb_data[0]:core_clk fab_own_ready:core_clk fab_fill_data[0]:core_clk \
	tl_cpl_valid:link_clk tl_req_credit:link_clk tl_req_valid:link_clk tl_req_data[0]:link_clk \
	ring_out_valid:ring_clk ring_in_valid:ring_clk
VIEW_ENV = FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(VIEW_PNR)) VIEW_OUT=$(abspath $(VIEW_DIR)) VIEW_WORK=$(abspath $(VIEW_WORK)) \
	VIEW_THREADS=$(VIEW_THREADS) VIEW_PORTS='$(VIEW_PORTS)'

.PHONY: views views-readback views-readback-test

views: $(VIEW_PNR)/6_final.gds
	rm -rf $(VIEW_DIR) $(VIEW_WORK) && mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEW_WORK)/func_undriven.sdc
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_ENV) VIEW_CORNER=$$corner $(PNR) -exit flow/sundowner_amo/views.tcl > $(VIEW_WORK)/$$corner.log 2>&1 || { tail $(VIEW_WORK)/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		$(VIEW_ENV) VIEW_MODE=$$mode $(PNR) -exit flow/sundowner_amo/views_sdc.tcl > $(VIEW_WORK)/$$mode.log 2>&1 || { tail $(VIEW_WORK)/$$mode.log; exit 1; }; \
	done
	cp $(VIEW_PNR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(VIEW_PNR)/6_final.v $(VIEW_DIR)/$(TOP).v
	cp flow/sundowner_amo/pin_order.tcl $(VIEW_DIR)/$(TOP).pin_order.tcl
	rm -f $(BUILD)/checks/clock_regions/routed.rst
	-$(MAKE) --no-print-directory check-clock CLOCK_DEF=$(VIEW_PNR)/6_final.def CHECK_SPEF=$(VIEW_DIR)/$(TOP)_slow.spef \
		CLOCK_NOTE="routed design" CHECK_TAG=routed
	cp $(BUILD)/checks/clock_regions/routed.rst $(VIEW_DIR)/$(TOP).clock_regions.rst
	$(MAKE) --no-print-directory views-readback
	ls $(VIEW_DIR)

# Read-back of the views: the LEF and each corner's Liberty in a one-instance
# wrapper, against the routed figures that the views step wrote, and the GDS
# outline and pin labels against the LEF. Arguments: LEF, corners, log tag.
view_readback = \
	status=0; \
	for corner in $(2); do \
		CORNER=$$corner VIEWS=$(VIEW_DIR) LEF=$(1) CHECK_DIR=$(VIEW_WORK) PIN_ORDER=flow/sundowner_amo/pin_order.tcl \
			FUNC_SDC=constraints/func.sdc PORTS='$(VIEW_PORTS)' $(PNR) -exit scripts/views_readback.tcl \
			> $(VIEW_WORK)/readback_$${corner}$(3).log 2>&1 || status=1; \
		grep '^views_readback: ' $(VIEW_WORK)/readback_$${corner}$(3).log; \
		grep -q '^views_readback: pass' $(VIEW_WORK)/readback_$${corner}$(3).log || status=1; \
		grep -q '^views_readback: \(pass\|FAIL\)' $(VIEW_WORK)/readback_$${corner}$(3).log \
			|| echo "views_readback: FAIL, $$corner, stopped without a result, see $(VIEW_WORK)/readback_$${corner}$(3).log"; \
	done; \
	klayout -zz -r scripts/views_readback.py -rd gds=$(VIEW_DIR)/$(TOP).gds -rd lef=$(1) -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
		> $(VIEW_WORK)/readback_gds$(3).log 2>&1 || status=1; \
	grep '^views_readback: ' $(VIEW_WORK)/readback_gds$(3).log \
		|| echo "views_readback: FAIL, gds, stopped without a result, see $(VIEW_WORK)/readback_gds$(3).log"; \
	grep -q '^views_readback: pass, gds' $(VIEW_WORK)/readback_gds$(3).log || status=1

# The netlist, the slow SPEF and a mode's SDC alone, timed against the routed
# database. Arguments: mode, SDC, log tag.
view_netlist_readback = \
	FLOW_ROOT=$(CURDIR) MODE=$(1) VIEWS=$(VIEW_DIR) SDC=$(2) CHECK_DIR=$(VIEW_WORK) THREADS=$(VIEW_THREADS) \
		$(PNR) -exit scripts/views_netlist_readback.tcl > $(VIEW_WORK)/readback_$(1)$(3).log 2>&1 || status=1; \
	grep '^views_readback: ' $(VIEW_WORK)/readback_$(1)$(3).log \
		|| echo "views_readback: FAIL, $(1) netlist, stopped without a result, see $(VIEW_WORK)/readback_$(1)$(3).log"; \
	grep -q '^views_readback: pass' $(VIEW_WORK)/readback_$(1)$(3).log || status=1; \
	$(call check_unmatched,$(VIEW_WORK)/readback_$(1)$(3).log) \
		|| { echo "views_readback: FAIL, $(1) netlist, the SDC names what the netlist lacks"; status=1; }

views-readback:
	@$(call view_readback,$(VIEW_DIR)/$(TOP).lef,$(VIEW_CORNERS),); \
	$(call view_netlist_readback,func,$(VIEW_DIR)/$(TOP)_func.sdc,); \
	$(call view_netlist_readback,shift,$(VIEW_DIR)/$(TOP)_shift.sdc,); \
	exit $$status

# the read-back must fail on a LEF that lost a pin, on the slow Liberty read
# as the fast one, and on an SDC that names a register the netlist lacks
views-readback-test:
	sed -f tests/cases/lef_pin_removed.sed $(VIEW_DIR)/$(TOP).lef > $(VIEW_WORK)/pin_removed.lef
	! cmp -s $(VIEW_DIR)/$(TOP).lef $(VIEW_WORK)/pin_removed.lef
	@$(call view_readback,$(VIEW_WORK)/pin_removed.lef,slow,_bad); \
	if [ $$status -ne 0 ] && grep -q '^views_readback: FAIL' $(VIEW_WORK)/readback_slow_bad.log && grep -q '^views_readback: FAIL' $(VIEW_WORK)/readback_gds_bad.log; \
	then echo "views read-back fails on a LEF without a pin, as it must"; else echo "views read-back passed a LEF without a pin"; exit 1; fi
	@CORNER=fast VIEWS=$(VIEW_DIR) LIBERTY=$(VIEW_DIR)/$(TOP)_slow.lib CHECK_DIR=$(VIEW_WORK) PIN_ORDER=flow/sundowner_amo/pin_order.tcl \
		FUNC_SDC=constraints/func.sdc PORTS='$(VIEW_PORTS)' $(PNR) -exit scripts/views_readback.tcl > $(VIEW_WORK)/readback_fast_bad.log 2>&1; \
	status=$$?; grep '^views_readback: FAIL' $(VIEW_WORK)/readback_fast_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^views_readback: FAIL' $(VIEW_WORK)/readback_fast_bad.log; \
	then echo "views read-back fails on the slow Liberty read as the fast one, as it must"; \
	else echo "views read-back passed the slow Liberty as the fast one"; exit 1; fi
	cat $(VIEW_DIR)/$(TOP)_func.sdc tests/cases/sdc_unknown_register.sdc > $(VIEW_WORK)/unknown_register.sdc
	@status=0; $(call view_netlist_readback,func,$(VIEW_WORK)/unknown_register.sdc,_bad); \
	if [ $$status -ne 0 ]; then echo "views read-back fails on an SDC that names a missing register, as it must"; \
	else echo "views read-back passed an SDC that names a missing register"; exit 1; fi

# Outline, pins and supply pins of the views' LEF against an earlier
# release's, which LEF_REFERENCE names; a LEF that lost a pin must fail.
.PHONY: lef-compare lef-compare-test
lef-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "lef_compare: FAIL, no LEF_REFERENCE given"; exit 1; }
	@python3 scripts/lef_compare.py $(LEF_REFERENCE) $(VIEW_DIR)/$(TOP).lef

lef-compare-test:
	@mkdir -p $(VIEW_WORK)
	@sed -f tests/cases/lef_pin_removed.sed $(VIEW_DIR)/$(TOP).lef > $(VIEW_WORK)/compare_pin_removed.lef
	@if python3 scripts/lef_compare.py $(VIEW_DIR)/$(TOP).lef $(VIEW_WORK)/compare_pin_removed.lef; then \
		echo "lef comparison passed a LEF without a pin"; exit 1; else echo "lef comparison fails on a LEF without a pin, as it must"; fi

# feed points of the drop analysis, from the M9 straps of the routed design
bumps: $(PNR_DIR)/6_final.def
	python3 flow/lib/bump_sites.py $< 50 16 > signoff/$(TOP).bumps.toml

# the whole level from its sources, the sign-off run and the project's own
# checks on the routed database
SIGNOFF_PNR ?= $(PNR_DIR)
SIGNOFF_CONFIG ?= $(CONFIG)
.PHONY: signoff bumps
signoff: $(SIGNOFF_PNR)/6_final.gds bumps
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1; status=$$?; tail -n 40 $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory -k checks CHECK_NETLIST=$(SIGNOFF_PNR)/6_final.v CHECK_DEF=$(SIGNOFF_PNR)/6_final.def \
		CLOCK_DEF=$(SIGNOFF_PNR)/6_final.def CHECK_SPEF=$(SIGNOFF_PNR)/6_final.spef CLOCK_NOTE="routed design" CHECK_TAG=routed \
		IR_DEF=$(SIGNOFF_PNR)/6_final.def IR_SPEF=$(SIGNOFF_PNR)/6_final.spef V0_GDS=$(SIGNOFF_PNR)/6_final.gds \
		|| status=1; exit $$status

# the routed layout, small enough to commit
$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.gds scripts/picture.tcl
	DEF=$(PNR_DIR)/6_final.def IMAGE=$@ WIRES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1 || (tail $(PNR_DIR)/picture_final.log; exit 1)

# The README's picture: macros, the cells below each regional clock gate and
# the core_clk trunk over faint routing. The layout tool finds the regions
# and the trunk, and KLayout draws them, because highlights are lost when
# OpenROAD saves an image without its window.
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef,$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(PLATFORM)/lef/fakeregfile_64x64.lef,$(PLATFORM)/lef/fakeram7_64x256.lef
LAYOUT_PNR ?= $(PNR_DIR)
.PHONY: layout-picture
layout-picture: $(LAYOUT_PNR)/layout.png
$(LAYOUT_PNR)/layout.png: $(LAYOUT_PNR)/6_final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	DEF=$(LAYOUT_PNR)/6_final.def MARKS=$(LAYOUT_PNR)/layout_marks.txt $(OPENROAD) -exit -no_init scripts/layout_picture.tcl \
		> $(LAYOUT_PNR)/layout_picture.log 2>&1 || (tail $(LAYOUT_PNR)/layout_picture.log; exit 1)
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(LAYOUT_PNR)/6_final.def -rd lefs=$(LAYOUT_LEFS) \
		-rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd marks=$(LAYOUT_PNR)/layout_marks.txt -rd out=$@ -rd width=1000 \
		>> $(LAYOUT_PNR)/layout_picture.log 2>&1 || (tail $(LAYOUT_PNR)/layout_picture.log; exit 1)
	grep '^picture:' $(LAYOUT_PNR)/layout_picture.log
	test $$(stat -c %s $@) -lt 400000

# the committed copy of the README's picture
runs/layout.png: $(LAYOUT_PNR)/layout.png
	cp $< $@

# the committed picture, made small
runs/6_final.png: $(PNR_DIR)/6_final.png
	convert $< -resize 640x -colors 64 $@
