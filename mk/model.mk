RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_DIR ?= build/model
MODELS := message pipeline

.PHONY: model model-tools
model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.run)
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A timeout, an error trace or a missing summary line all fail the target.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.run
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { grep -v 'states explored in\|constraints proved in' $@.part | tail -60; exit 1; }
	grep -q 'No error found' $@.part
	@grep 'rules fired in' $@.part | grep -v explored
	@mv $@.part $@
