# Ulundi-RCU block build
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/rcu.toml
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

# SIGN-OFF
.PHONY: help lock test signoff early
help:
	@echo "make test      lock, design, bench, mutants and coverage through the sign-off command"
	@echo "make ci        test, then the flow through detailed routing and its checks"
	@echo "make signoff   every stage to GDS, the hand-off views, the project's checks and the whole sign-off run"
	@echo "make model     the protocol models (outside CI)"
	@echo "make model-witness  the pipeline model copy that must reach a grant of FIFO 1"
	@echo "make mutant-proof  the proof of the survivor that changes no output (outside CI)"
	@echo "make err-first-proof  the proof of the ERR_FIRST clear rule on the register unit"

lock:
	signoff lock

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/rcu/detail_place/rcu.def --out $(BUILD)/signoff/early

# The layout is made first, in a make of its own, since the scan check picks
# its netlist from the stages that exist when make reads its files.
SIGNOFF_LAYOUTS := route final
SIGNOFF_PREREQUISITES := handoff checks flow-check flow-check-bad scan-check bench bench-four-state bench-four-state-case \
    bench-wait-case bench-mutant-case mutant-proof err-first-proof netlist-four-state netlist-four-state-case
signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory $(SIGNOFF_PREREQUISITES)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rcu

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one run shows every miss.
CI_STEPS := test err-first-proof check-cases views-check-bad route flow-check flow-check-bad early check-floorplan check-floorplan-final scan-check \
    netlist-four-state netlist-four-state-case equiv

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
