# synthesis and layout rules; the tools are named in tools/tools.mk

TRACKER_DEPTH ?= 24
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl) flow/sundowner_amo/setup.tcl
# the release flow's hook; the ECO adds its own in eco.mk
FLOW_HOOKS := tools/hooks/route_layers.tcl
LAYOUT_ENV := FLOW_ROOT=$(CURDIR) FLOW_OUT=$(CURDIR)/$(PNR_DIR) FLOW_NETLIST=$(CURDIR)/$(SYNTH_DIR)/$(TOP).v FLOW_HOOKS=$(CURDIR)/tools/hooks

# a constraint that names nothing, or does nothing, stops the flow
UNMATCHED := STA-0363|STA-0364|STA-0366|STA-0471|SDC-002
check_unmatched = ! grep -E '$(UNMATCHED)' $(1)

.PHONY: synth floorplan place cts grt route trim eco final cell-counts FORCE

# A stage is redone when the content of its inputs changes: each stage depends
# on a digest of its inputs, which is rewritten only when it differs.
define digest
	mkdir -p $(dir $@)
	{ cat $(1); echo $(2); } | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new
endef

SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc constraints/scan_chains.tcl tools/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_LIBRARY) constraints/func.sdc constraints/scan_chains.tcl flow/sundowner_amo/floorplan.tcl \
	flow/sundowner_amo/pins.tcl flow/sundowner_amo/pin_order.tcl flow/sundowner_amo/power.tcl flow/sundowner_amo/clock.tcl
PLACE_INPUTS = $(FLOW_LIBRARY) constraints/func.sdc constraints/scan_chains.tcl flow/sundowner_amo/place.tcl flow/sundowner_amo/scan.tcl

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call digest,$(SYNTH_INPUTS),$(TRACKER_DEPTH))
$(PNR_DIR)/floorplan_inputs.sha: FORCE
	$(call digest,$(FLOORPLAN_INPUTS))
$(PNR_DIR)/place_inputs.sha: FORCE
	$(call digest,$(PLACE_INPUTS))

# stages after placement: each reads the last one's database
LATE_INPUTS = $(FLOW_LIBRARY) $(FLOW_HOOKS) constraints/func.sdc constraints/scan_chains.tcl
CTS_INPUTS = $(LATE_INPUTS) flow/sundowner_amo/cts.tcl flow/sundowner_amo/trunk.tcl flow/sundowner_amo/clock_groups.tcl
$(PNR_DIR)/cts_inputs.sha: FORCE
	$(call digest,$(CTS_INPUTS))
$(PNR_DIR)/grt_inputs.sha: FORCE
	$(call digest,$(LATE_INPUTS) flow/sundowner_amo/grt.tcl flow/sundowner_amo/clock_groups.tcl)
$(PNR_DIR)/route_inputs.sha: FORCE
	$(call digest,$(LATE_INPUTS) flow/sundowner_amo/route.tcl)
$(PNR_DIR)/trim_inputs.sha: FORCE
	$(call digest,$(LATE_INPUTS) flow/sundowner_amo/trim.tcl)
$(PNR_DIR)/eco_inputs.sha: FORCE
	$(call digest,$(LATE_INPUTS) flow/sundowner_amo/eco.tcl)
$(PNR_DIR)/final_inputs.sha: FORCE
	$(call digest,$(LATE_INPUTS) flow/sundowner_amo/final.tcl)

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
grt: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
trim: $(PNR_DIR)/6_0_trim.odb
eco: $(PNR_DIR)/6_1_eco.odb
final: $(PNR_DIR)/6_final.odb

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl $(TOP) $(TRACKER_DEPTH) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(call check_unmatched,$(SYNTH_DIR)/synth.log)
	grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log

$(PNR_DIR)/2_floorplan.odb: $(SYNTH_DIR)/$(TOP).v $(PNR_DIR)/floorplan_inputs.sha
	mkdir -p $(PNR_DIR)
	$(LAYOUT_ENV) $(PNR) -exit flow/sundowner_amo/floorplan.tcl > $(PNR_DIR)/2_floorplan.log 2>&1 || (tail -30 $(PNR_DIR)/2_floorplan.log; exit 1)
	$(call check_unmatched,$(PNR_DIR)/2_floorplan.log)
	grep -E '^(floorplan|region|pins|clock|scan):' $(PNR_DIR)/2_floorplan.log

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_floorplan.odb $(PNR_DIR)/place_inputs.sha
	$(LAYOUT_ENV) $(PNR) -exit flow/sundowner_amo/place.tcl > $(PNR_DIR)/3_place.log 2>&1 || (tail -30 $(PNR_DIR)/3_place.log; exit 1)
	$(call check_unmatched,$(PNR_DIR)/3_place.log)
	grep -E '^(scan:|stage )' $(PNR_DIR)/3_place.log

# cell counts at each accepted tracker depth
cell-counts:
	for depth in 24 32 40 48; do \
		mkdir -p $(BUILD)/depth/$$depth; \
		$(SYNTH) tools/synth.tcl $(TOP) $$depth $(BUILD)/depth/$$depth constraints/func.sdc $(RTL_FILES) > $(BUILD)/depth/$$depth/synth.log 2>&1 || exit 1; \
		echo "depth $$depth: $$(grep -o '[0-9]* cells, [0-9]* of them registers, area [0-9.]*' $(BUILD)/depth/$$depth/synth.log)"; \
	done

# a late stage: STAGE, the database it reads, its script, its summary lines
define late_stage
$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(2).odb $(PNR_DIR)/$(3)_inputs.sha
	$$(LAYOUT_ENV) $$(PNR) -exit flow/sundowner_amo/$(3).tcl > $(PNR_DIR)/$(1).log 2>&1 || (tail -30 $(PNR_DIR)/$(1).log; exit 1)
	$$(call check_unmatched,$(PNR_DIR)/$(1).log)
	grep -E '$(4)' $(PNR_DIR)/$(1).log
endef

$(eval $(call late_stage,4_cts,3_place,cts,^(clock: region|stage |scan: )))
$(eval $(call late_stage,5_1_grt,4_cts,grt,^stage |[Oo]verflow))
$(eval $(call late_stage,5_2_route,5_1_grt,route,violations|DRT-0199|^stage ))
$(eval $(call late_stage,6_0_trim,5_2_route,trim,violations|^(stage|trim:) ))
$(eval $(call late_stage,6_1_eco,6_0_trim,eco,violations|^(stage|eco:) ))
$(eval $(call late_stage,6_final,6_1_eco,final,^stage ))
