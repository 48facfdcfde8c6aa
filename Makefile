# Ulundi-RCU block build
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/rcu.toml
ECO_SIGNOFF_CONFIG := signoff/rcu_eco.toml
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

include tools/tools.mk
-include mk/tech.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/checks.mk
-include mk/scan.mk
-include mk/handoff.mk
-include mk/proof.mk
-include mk/eco.mk

# SIGN-OFF
.PHONY: help lock test eco-test signoff early
help:
	@echo "make test      lock, design, bench, mutants and coverage through the sign-off command"
	@echo "make eco-test  the same on the release 1.3 ECO configuration (patched RTL and bench)"
	@echo "make ci        test, then the flow through detailed routing and its checks"
	@echo "make signoff   the release 1.2 layout and the release 1.3 ECO on it, then the whole sign-off of both"
	@echo "make model     the protocol models (outside CI)"
	@echo "make model-witness  the pipeline model copy that must reach a grant of FIFO 1"
	@echo "make mutant-proof  the proof of the survivor that changes no output (outside CI)"

lock:
	signoff lock

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test

eco-test: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco_test

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/rcu/detail_place/rcu.def --out $(BUILD)/signoff/early

# Both configurations run, one after the other, even when the first fails.
# The ECO's configuration goes first, since its layout is the one that changed.
# The layouts are made first, in a make of their own, since the scan check
# picks its netlist from the stages that exist when make reads its files.
SIGNOFF_LAYOUTS := route final eco-final
SIGNOFF_PREREQUISITES := handoff checks scan-check bench bench-four-state bench-four-state-case \
    bench-wait-case bench-mutant-case mutant-proof netlist-four-state netlist-four-state-case \
    eco-handoff eco-scan-check eco-bench eco-four-state eco-netlist-four-state eco-proof eco-arrivals eco-picture
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory $(SIGNOFF_PREREQUISITES)
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcu_eco || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcu || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one run shows every miss.
CI_STEPS := test check-cases views-check-bad route flow-check early check-floorplan scan-check \
    netlist-four-state netlist-four-state-case equiv \
    eco-test eco-proof eco-route eco-flow-check eco-equiv

.PHONY: ci
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
