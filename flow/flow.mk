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
VIEW_DIR := $(BUILD)/views
VIEW_ENV = $(LAYOUT_ENV) VIEW_OUT=$(CURDIR)/$(VIEW_DIR)
.PHONY: views

views: $(PNR_DIR)/6_final.gds
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEW_DIR)/func_undriven.sdc
	for corner in slow typical fast; do \
		$(VIEW_ENV) VIEW_CORNER=$$corner $(PNR) -exit flow/sundowner_amo/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 || { tail $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		$(VIEW_ENV) VIEW_MODE=$$mode $(PNR) -exit flow/sundowner_amo/views_sdc.tcl > $(VIEW_DIR)/$$mode.log 2>&1 || { tail $(VIEW_DIR)/$$mode.log; exit 1; }; \
	done
	cp $(PNR_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(PNR_DIR)/6_final.v $(VIEW_DIR)/$(TOP).v
	cp $(PNR_DIR)/6_final.spef $(VIEW_DIR)/$(TOP).spef
	rm -f $(BUILD)/checks/clock_regions/routed.rst
	-$(MAKE) --no-print-directory check-clock CLOCK_DEF=$(PNR_DIR)/6_final.def CHECK_SPEF=$(PNR_DIR)/6_final.spef \
		CLOCK_NOTE="routed design" CHECK_TAG=routed
	cp $(BUILD)/checks/clock_regions/routed.rst $(VIEW_DIR)/$(TOP).clock_regions.rst
	ls $(VIEW_DIR)

# feed points of the drop analysis, from the M9 straps of the routed design
bumps: $(PNR_DIR)/6_final.def
	python3 flow/lib/bump_sites.py $< 50 16 > signoff/$(TOP).bumps.toml

# the whole level from its sources to GDS, the sign-off run, and the
# project's own checks on the routed design
.PHONY: signoff bumps
signoff: $(PNR_DIR)/6_final.gds bumps
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1; status=$$?; tail -n 40 $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory -k checks CHECK_NETLIST=$(PNR_DIR)/6_final.v CHECK_DEF=$(PNR_DIR)/6_final.def \
		CLOCK_DEF=$(PNR_DIR)/6_final.def CHECK_SPEF=$(PNR_DIR)/6_final.spef CLOCK_NOTE="routed design" CHECK_TAG=routed \
		|| status=1; exit $$status

# the routed layout, small enough to commit
$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.gds scripts/picture.tcl
	DEF=$(PNR_DIR)/6_final.def IMAGE=$@ WIRES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/picture.tcl > $(PNR_DIR)/picture_final.log 2>&1 || (tail $(PNR_DIR)/picture_final.log; exit 1)

# the committed picture, made small
runs/6_final.png: $(PNR_DIR)/6_final.png
	convert $< -resize 640x -colors 64 $@
