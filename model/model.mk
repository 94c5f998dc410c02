# PROTOCOL MODELS

MODEL_SRC    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD  := $(abspath $(MODEL_SRC)/../build/model)
MODEL_NAMES  := lanes dispatch
MODEL_FAULTS := lanes_fault1 lanes_fault2 lanes_fault3 lanes_fault4 dispatch_fault1 dispatch_fault2
MODEL_RUMUR  := rumur --threads 4 --deadlock-detection off --symmetry-reduction heuristic --pack-state off
MODEL_CC     := cc -std=c11 -O2 -mcx16
MODEL_LIMIT  := 300

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

# A fault variant is the model with FAULT set to the number after _fault.
$(MODEL_BUILD)/%.m: $(MODEL_SRC)/model.mk $(wildcard $(MODEL_SRC)/*.m)
	@mkdir -p $(MODEL_BUILD)
	sed "s/^  FAULT: 0;/  FAULT: $(lastword $(subst _fault, ,$*));/" $(MODEL_SRC)/$(firstword $(subst _fault, ,$*)).m > $@
	@grep -q "^  FAULT: [1-9];" $@ || { echo "model: no FAULT constant set in $@"; rm -f $@; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Each run must end with "No error found" inside the time limit.
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]* states, [0-9]* rules fired\).*/\1/p' $(MODEL_BUILD)/$$name.log); \
	  if [ $$code -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass, $$states, $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, not finished in $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "model $$name: FAIL (exit $$code), see $(MODEL_BUILD)/$$name.log"; \
	    grep -m1 -A2 "error trace for\|violated" $(MODEL_BUILD)/$$name.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Each planted fault must be reported as an error inside the time limit.
model-faults: $(addprefix $(MODEL_BUILD)/,$(MODEL_FAULTS))
	@status=0; \
	for name in $(MODEL_FAULTS); do \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  found=$$(grep -m1 -A2 "error trace for\|violated" $(MODEL_BUILD)/$$name.log | sed -n '$$p' | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 1 ] && [ -n "$$found" ]; then \
	    echo "fault $$name: caught: $$found"; \
	  else \
	    echo "fault $$name: NOT caught (exit $$code), see $(MODEL_BUILD)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status
