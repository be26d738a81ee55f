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
