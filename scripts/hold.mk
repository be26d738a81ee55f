HOLD_PNR ?= $(PNR_DIR)
HOLD_OUT ?= $(BUILD)/checks/hold_classes

.PHONY: hold-classes

# delay cells of a routed database by class, and the scan links by clock path
hold-classes: $(HOLD_PNR)/6_final.odb $(HOLD_PNR)/6_final.spef
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/delay_cells.tsv $(HOLD_OUT)/endpoints.tsv $(HOLD_OUT)/scan_links.tsv $(HOLD_OUT)/summary.txt
	@HOLD_DB=$(abspath $(HOLD_PNR))/6_final.odb HOLD_SPEF=$(abspath $(HOLD_PNR))/6_final.spef HOLD_OUT=$(abspath $(HOLD_OUT)) \
		$(PNR) -exit scripts/hold_classes.tcl > $(HOLD_OUT)/hold_classes.log 2>&1 \
		|| { tail -n 5 $(HOLD_OUT)/hold_classes.log; echo "hold_classes: FAIL, the timing session stopped, see $(HOLD_OUT)/hold_classes.log"; exit 1; }
	@python3 scripts/hold_classes.py $(HOLD_OUT)

# Release 2.0's targets on the routed database: scan-link cells at most half
# of release 1.1's 1,972, all delay cells below its 4,629. The bounds may be
# lowered to see the check fail, never raised.
HOLD_SCAN_MOST ?= 986
HOLD_ALL_BELOW ?= 4629

.PHONY: check-hold-repair
check-hold-repair: $(HOLD_PNR)/6_final.odb $(HOLD_PNR)/6_final.spef
	@mkdir -p $(HOLD_OUT)
	@rm -f $(HOLD_OUT)/delay_cells.tsv $(HOLD_OUT)/endpoints.tsv $(HOLD_OUT)/scan_links.tsv $(HOLD_OUT)/summary.txt
	@HOLD_DB=$(abspath $(HOLD_PNR))/6_final.odb HOLD_SPEF=$(abspath $(HOLD_PNR))/6_final.spef HOLD_OUT=$(abspath $(HOLD_OUT)) \
		$(PNR) -exit scripts/hold_classes.tcl > $(HOLD_OUT)/hold_classes.log 2>&1 \
		|| { echo "hold_repair: FAIL, the timing session stopped, see $(HOLD_OUT)/hold_classes.log"; exit 1; }
	@python3 scripts/hold_classes.py $(HOLD_OUT) $(HOLD_SCAN_MOST) $(HOLD_ALL_BELOW) > $(HOLD_OUT)/result.log; status=$$?; \
		result=$$(grep '^hold_repair: ' $(HOLD_OUT)/result.log); \
		echo "$${result:-hold_repair: FAIL, no result line, $$(grep -m 1 FAIL $(HOLD_OUT)/result.log)}"; exit $$status
