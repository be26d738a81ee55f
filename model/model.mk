# protocol models, outside CI

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODELS := fabric pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --max-errors 1 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out, a crash or any reported error fails the run
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.verifier
	@rm -f $(MODEL_BUILD)/$*.log
	@/usr/bin/time -f "$* seconds %e" timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -v "states explored in\|liveness constraints proved in" $(MODEL_BUILD)/$*.log | tail -n 12; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	    echo "MODEL FAIL $* (exit $$status)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $*"

# The issue rules' latency bound over every order of events. It must also fail
# under the rules of release 1.1 and under a bound lowered to 9.
.PHONY: model-issue
model: model-issue

model-issue:
	@mkdir -p $(MODEL_BUILD)
	@python3 model/issue_latency.py urgent > $(MODEL_BUILD)/issue.log 2>&1; status=$$?; \
	  head -n 1 $(MODEL_BUILD)/issue.log; \
	  if [ $$status -ne 0 ] || ! grep -q "ISSUE MODEL PASS" $(MODEL_BUILD)/issue.log; then echo "MODEL FAIL issue"; exit 1; fi
	@for bad in "heads_first 10" "urgent 9"; do \
	  if python3 model/issue_latency.py $$bad > $(MODEL_BUILD)/issue_bad.log 2>&1; then \
	    echo "MODEL FAIL issue: passed with $$bad"; exit 1; \
	  fi; \
	  grep -q "ISSUE MODEL FAIL" $(MODEL_BUILD)/issue_bad.log || { echo "MODEL FAIL issue: $$bad stopped without a result"; exit 1; }; \
	  echo "issue model fails with $$bad, as it must: $$(tail -n 1 $(MODEL_BUILD)/issue_bad.log)"; \
	done
	@echo "MODEL PASS issue"
