RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_DIR ?= build/model
MODELS := message pipeline

.PHONY: model model-tools model-witness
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

# A copy of the pipeline model with an assertion on every grant of FIFO 1 must fail, which shows
# that the model reaches the case. The target fails when the copy finds no such error or the edit
# no longer applies.
WITNESS_DIR ?= $(MODEL_DIR)/witness

model-witness: | model-tools
	@mkdir -p $(WITNESS_DIR)
	sed 's/^\( *\)pops\[p\] := 2;$$/&\n\1assert false "FIFO 1 granted";/' model/pipeline.m > $(WITNESS_DIR)/pipeline.m
	@grep -q 'FIFO 1 granted' $(WITNESS_DIR)/pipeline.m || { echo "the witness edit does not apply to model/pipeline.m"; exit 2; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $(WITNESS_DIR)/pipeline.c $(WITNESS_DIR)/pipeline.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(WITNESS_DIR)/pipeline.run $(WITNESS_DIR)/pipeline.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(WITNESS_DIR)/pipeline.run > $(WITNESS_DIR)/run.log 2>&1; \
	if grep -q 'Assertion failed: .*FIFO 1 granted' $(WITNESS_DIR)/run.log; then \
	  echo "FIFO 1 granted in a trace of $$(grep -c '^Rule ' $(WITNESS_DIR)/run.log) steps"; \
	  grep 'rules fired in' $(WITNESS_DIR)/run.log | grep -v explored; \
	else \
	  echo "no FIFO 1 grant within $(MODEL_TIMEOUT) s"; exit 1; \
	fi
