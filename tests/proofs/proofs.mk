# miters of a unit against a mutant of it, each with its expected result

PROOF_DIR := $(BUILD)/proofs

# unit:task:expected. The load rows are bad inputs; the other FAIL rows show where a
# mutant differs at a unit's own ports. The env rows drive the tracker as dispatch and
# issue do, and their PASS rows are bounded by the depth in tracker.sby
PROOF_CASES := \
  completion:ports:FAIL \
  completion:written:FAIL \
  completion:hold:PASS \
  completion:load:FAIL \
  completion:pipeline:PASS \
  completion:pipeline_load:FAIL \
  tracker:enqueue:FAIL \
  tracker:env_enqueue:PASS \
  tracker:env_kind:FAIL \
  tracker:env_reuse:FAIL

.PHONY: mutant-proofs
mutant-proofs:
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	@for unit in completion tracker; do \
	  mkdir -p $(PROOF_DIR)/$$unit; \
	  cp rtl/amo_pkg.sv rtl/amo_issue.sv rtl/amo_$$unit.sv tests/proofs/$$unit.sby $(PROOF_DIR)/$$unit/ || exit 1; \
	  cp $(wildcard tests/proofs/*_miter.sv) $(PROOF_DIR)/$$unit/; \
	  for patch in tests/proofs/$${unit}_*.patch; do \
	    cp rtl/amo_$$unit.sv $(PROOF_DIR)/$$unit/$$(basename $$patch .patch).sv; \
	    patch -s --no-backup-if-mismatch $(PROOF_DIR)/$$unit/$$(basename $$patch .patch).sv < $$patch || exit 1; \
	  done; \
	done
	@status=0; \
	for case in $(PROOF_CASES); do \
	  unit=$${case%%:*}; rest=$${case#*:}; task=$${rest%%:*}; expected=$${rest#*:}; \
	  begin=$$(date +%s); \
	  (cd $(PROOF_DIR)/$$unit && sby -f $$unit.sby $$task > $$task.log 2>&1); \
	  result=$$(cut -d' ' -f1 $(PROOF_DIR)/$$unit/$${unit}_$$task/status 2>/dev/null); \
	  [ -n "$$result" ] || result=ERROR; \
	  printf '%-12s %-16s %-8s expected %-5s %4d s\n' $$unit $$task $$result $$expected $$(( $$(date +%s) - begin )); \
	  [ "$$result" = "$$expected" ] || status=1; \
	done; \
	exit $$status

# unbounded proof of the tracker's enqueue mutant under the dispatch-unit harness, with
# its bad input (slots not read in order) first. Only PASS on prove passes.
INDUCT_DIR := $(BUILD)/proofs_induct

.PHONY: mutant-induction
mutant-induction:
	@rm -rf $(INDUCT_DIR) && mkdir -p $(INDUCT_DIR)
	@cp rtl/amo_pkg.sv rtl/amo_tracker.sv tests/proofs/tracker_env_miter.sv tests/proofs/tracker_induct_miter.sv tests/proofs/tracker_induct.sby $(INDUCT_DIR)/
	@cp rtl/amo_tracker.sv $(INDUCT_DIR)/tracker_enqueue.sv
	@patch -s --no-backup-if-mismatch $(INDUCT_DIR)/tracker_enqueue.sv < tests/proofs/tracker_enqueue.patch
	@status=0; \
	for case in reuse:FAIL prove:PASS; do \
	  task=$${case%%:*}; expected=$${case#*:}; \
	  begin=$$(date +%s); \
	  (cd $(INDUCT_DIR) && TMPDIR=/tmp sby -f tracker_induct.sby $$task > $$task.log 2>&1); \
	  result=$$(cut -d' ' -f1 $(INDUCT_DIR)/tracker_induct_$$task/status 2>/dev/null); \
	  [ -n "$$result" ] || result=ERROR; \
	  printf '%-12s %-16s %-8s expected %-5s %4d s\n' tracker_induct $$task $$result $$expected $$(( $$(date +%s) - begin )); \
	  [ "$$result" = "$$expected" ] || status=1; \
	done; \
	exit $$status
