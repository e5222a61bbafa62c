# Protocol models

BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

MODELS := messages pipeline

.PHONY: all clean $(MODELS)
.NOTPARALLEL:

all: $(MODELS)

# Run one verifier under the time limit. A time-out, a crash or any error fails.
$(MODELS): %: $(BUILD)/%
	@echo "model $@: checking (limit $(LIMIT) s, $(THREADS) threads)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^\s+cover ' $(BUILD)/$@.log || true; \
	grep -A2 '^State Space Explored' $(BUILD)/$@.log | tail -1; \
	echo "model $@: wall time $$((end - start)) s, log $(BUILD)/$@.log"; \
	if [ $$status -eq 124 ]; then echo "model $@: FAIL (time limit)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -E 'failed|violated|read of undefined|deadlock' $(BUILD)/$@.log | head -3; \
	  echo "model $@: FAIL"; exit 1; \
	fi; \
	echo "model $@: PASS"

$(BUILD)/%: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(MODELS:=.c) $(MODELS:=.log))
