# synthesis and layout rules; the tools are named in tools/tools.mk

TRACKER_DEPTH ?= 24
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
FLOW_LIBRARY := $(wildcard flow/lib/*.tcl) flow/sundowner_amo/setup.tcl
LAYOUT_ENV := FLOW_ROOT=$(CURDIR) FLOW_OUT=$(CURDIR)/$(PNR_DIR) FLOW_NETLIST=$(CURDIR)/$(SYNTH_DIR)/$(TOP).v

# a constraint that names nothing, or does nothing, stops the flow
UNMATCHED := STA-0363|STA-0364|STA-0366|STA-0471|SDC-002
check_unmatched = ! grep -E '$(UNMATCHED)' $(1)

.PHONY: synth floorplan place cell-counts FORCE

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

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(PNR_DIR)/2_floorplan.odb
place: $(PNR_DIR)/3_place.odb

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
