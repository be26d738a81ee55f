# equivalence of the placed netlist with the RTL, scan held off
comma := ,

EQUIV_DIR := $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(PNR_DIR)/3_place.v
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
EQUIV_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

.PHONY: equiv

# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real build folder with its inputs one folder below
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) -G TRACKER_DEPTH=$(TRACKER_DEPTH) $(foreach lib,$(word 1,$(EQUIV_LIBS)) $(EQUIV_MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail $(EQUIV_DIR)/ref.log; exit 1)
	sed -e 's/^\(\s*\)output \[23:0\] scan_out;/\1wire [23:0] scan_out;/' -e 's/\bscan_out,//' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(TOP)'" \
		"verilog_design2_top: '$(TOP)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACRO_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['core_clk', 'link_clk', 'ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: 8" \
		"budget_wall_s: 1800" \
		"report_json: 'report.json'" \
		> $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
