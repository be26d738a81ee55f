# functional ECO 1 on the routed database of release 1.1

ECO1_DIR ?= $(BUILD)/eco1
ECO1_SRC ?= $(ECO1_DIR)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_PNR := $(ECO1_DIR)/pnr
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO1_BASE := $(PNR_DIR)/6_final.odb
ECO1_ENV = FLOW_ROOT=$(CURDIR) FLOW_OUT=$(abspath $(ECO1_PNR)) FLOW_HOOKS=$(CURDIR)/tools/hooks ECO_BASE=$(abspath $(ECO1_BASE)) \
	ECO_PATCH=$(abspath $(ECO1_PNR))/patch.txt

.PHONY: eco1 eco1-synth eco1-patch eco1-place eco1-route eco1-repair eco1-final eco1-equiv

eco1-synth: $(ECO1_SYNTH)/$(TOP).v
eco1-patch: $(ECO1_PNR)/patch.txt
eco1-place: $(ECO1_PNR)/7_1_patch.odb
eco1-route: $(ECO1_PNR)/7_2_route.odb
eco1-repair: $(ECO1_PNR)/7_3_repair.odb
eco1-final: $(ECO1_PNR)/6_final.odb
eco1: $(ECO1_PNR)/6_final.gds
	grep -h '^eco1:' $(ECO1_PNR)/patch.log $(ECO1_PNR)/7_1_patch.log $(ECO1_PNR)/7_2_route.log $(ECO1_PNR)/7_3_repair.log $(ECO1_PNR)/6_final.log

# synthesis of the patched sources, with the script and options of the release
# the copy's content decides, so a change to the bench alone synthesizes nothing
$(ECO1_SYNTH)/inputs.sha: FORCE | $(ECO1_SRC)/design.json
	$(call digest,$(ECO1_RTL) constraints/func.sdc tools/synth.tcl,$(TRACKER_DEPTH))

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SYNTH)/inputs.sha | $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_SYNTH)
	$(SYNTH) --run-record $(ECO1_SYNTH)/record.json tools/synth.tcl $(TOP) $(TRACKER_DEPTH) $(ECO1_SYNTH) constraints/func.sdc $(ECO1_RTL) \
		> $(ECO1_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO1_SYNTH)/synth.log; exit 1)
	$(call check_unmatched,$(ECO1_SYNTH)/synth.log)
	grep -E 'FLOW-040' $(ECO1_SYNTH)/synth.log

# the patch: the changed registers' cones, matched against the release's
# routed netlist; the scan outputs, stitched after synthesis, are kept
ECO1_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
$(ECO1_PNR)/match_inputs.sha: FORCE | $(ECO1_BASE)
	$(call digest,scripts/eco_patch.py $(PNR_DIR)/6_final.v $(ECO1_SYNTH)/$(TOP).v)

$(ECO1_PNR)/patch.txt: $(ECO1_BASE) $(ECO1_SYNTH)/$(TOP).v $(ECO1_PNR)/match_inputs.sha
	mkdir -p $(ECO1_PNR)
	python3 scripts/eco_patch.py --keep 'scan_out*' $(PNR_DIR)/6_final.v $(ECO1_SYNTH)/$(TOP).v $@.new $(ECO1_LIBS) > $(ECO1_PNR)/patch.log 2>&1 \
		|| (tail $(ECO1_PNR)/patch.log; exit 1)
	mv $@.new $@
	grep '^eco1:' $(ECO1_PNR)/patch.log

# layout steps, each from the last one's database
ECO1_LAYOUT = $(FLOW_LIBRARY) $(FLOW_HOOKS) tools/hooks/eco_effort.tcl tools/hooks/estimate_rules.tcl tools/hooks/eco_routed_repair.tcl constraints/func.sdc constraints/shift.sdc constraints/scan_chains.tcl flow/sundowner_amo/eco1_lib.tcl
$(ECO1_PNR)/%_inputs.sha: FORCE
	$(call digest,$(ECO1_LAYOUT) flow/sundowner_amo/eco1_$*.tcl)

# STAGE, the database it reads, its script
define eco1_stage
$(ECO1_PNR)/$(1).odb: $(2) $(ECO1_PNR)/$(3)_inputs.sha
	mkdir -p $(ECO1_PNR)
	$$(ECO1_ENV) ECO_INPUT=$$(abspath $$(lastword $(2))) $$(PNR) -exit flow/sundowner_amo/eco1_$(3).tcl > $(ECO1_PNR)/$(1).log 2>&1 || (tail -30 $(ECO1_PNR)/$(1).log; exit 1)
	$$(call check_unmatched,$(ECO1_PNR)/$(1).log)
	grep -E '^eco1:|violations' $(ECO1_PNR)/$(1).log | tail -20
endef

$(eval $(call eco1_stage,7_1_patch,$(ECO1_PNR)/patch.txt $(ECO1_BASE),patch))
$(eval $(call eco1_stage,7_2_route,$(ECO1_PNR)/7_1_patch.odb,route))
$(eval $(call eco1_stage,7_3_repair,$(ECO1_PNR)/7_2_route.odb,repair))
$(eval $(call eco1_stage,6_final,$(ECO1_PNR)/7_3_repair.odb,final))

# both modes timed on the final database, and the GDS merged as the release's
$(ECO1_PNR)/6_final_timing.txt: $(ECO1_PNR)/6_final.odb
	for mode in func shift; do \
		$(ECO1_ENV) ECO_MODE=$$mode $(PNR) -exit flow/sundowner_amo/eco1_timing.tcl > $(ECO1_PNR)/6_final_$$mode.log 2>&1 || { tail $(ECO1_PNR)/6_final_$$mode.log; exit 1; }; \
		$(call check_unmatched,$(ECO1_PNR)/6_final_$$mode.log) || exit 1; \
	done
	grep -h '^eco1: mode' $(ECO1_PNR)/6_final_func.log $(ECO1_PNR)/6_final_shift.log > $@

$(ECO1_PNR)/6_final.gds: $(ECO1_PNR)/6_final.odb $(ECO1_PNR)/6_final_timing.txt flow/lib/merge_gds.py
	klayout -zz -r flow/lib/merge_gds.py -rd def_file=$(ECO1_PNR)/6_final.def -rd lefs=$(LAYOUT_LEFS) \
		-rd gds=$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds,$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
		-rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd 'empty=fake(ram|regfile).*' -rd out=$@ > $(ECO1_PNR)/6_final_gds.log 2>&1 || (tail $(ECO1_PNR)/6_final_gds.log; exit 1)
	grep '^merge:' $(ECO1_PNR)/6_final_gds.log

# the ECO's netlist against the patched RTL, scan held off
eco1-equiv: $(ECO1_PNR)/6_final.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO1_PNR)/6_final.v RTL_FILES="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_SYNTH) \
		EQUIV_DIR=$(abspath $(ECO1_DIR))/equiv
