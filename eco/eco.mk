# functional ECO 1: the frozen sources patched in copies under build/eco1

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(RTL_FILES) $(wildcard tb/* tests/cases/* macros/*) design.json $(ECO_PATCHES) eco/design_json.py

# release 1.1's RTL with the bench patches alone, to measure what the ECO mends
ECO_FROZEN := $(ECO_DIR)/frozen_rtl

.PHONY: eco-src eco-frozen-src
eco-src: $(ECO_SRC)/design.json
eco-frozen-src: $(ECO_FROZEN)/design.json

$(ECO_DIR)/src_inputs.sha: FORCE
	$(call digest,$(ECO_INPUTS))

# Patches apply in name order, each with patch -p1 from the copy's root.
# Arguments: copy folder, 1 to skip the patches that change the RTL.
define eco_copy
	rm -rf $(1) && mkdir -p $(1)/tests
	cp -r rtl tb macros design.json $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(ECO_PATCHES); do \
		if [ "$(2)" = 1 ] && grep -q '^+++ b/rtl/' $$patch; then continue; fi; \
		echo "eco: applying $$patch to $(1)"; \
		patch -p1 --no-backup-if-mismatch -s -d $(1) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(1)
endef

$(ECO_SRC)/design.json: $(ECO_DIR)/src_inputs.sha
	$(call eco_copy,$(ECO_SRC),0)

$(ECO_FROZEN)/design.json: $(ECO_DIR)/src_inputs.sha
	$(call eco_copy,$(ECO_FROZEN),1)

# the project's testbench rules, pointed at a patched copy
eco_bench_vars = $$(python3 eco/bench_vars.py $(1) $(2))

.PHONY: eco-bench eco-bench-build eco-bench-stress eco-bench-sim eco-frozen-bench-build
eco-bench eco-bench-build eco-bench-stress eco-bench-sim: eco-%: eco-src
	eval $(MAKE) --no-print-directory $* $(call eco_bench_vars,$(ECO_SRC),$(ECO_DIR)/bench)

eco-frozen-bench-build: eco-frozen-src
	eval $(MAKE) --no-print-directory bench-build $(call eco_bench_vars,$(ECO_FROZEN),$(ECO_DIR)/frozen_bench)
