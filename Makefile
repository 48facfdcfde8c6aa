# Ulundi-RCU block build
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

BUILD := build
SIGNOFF_CONFIG := signoff/rcu.toml

include tools/tools.mk
-include mk/tech.mk
-include mk/sim.mk
-include mk/model.mk
-include mk/flow.mk
-include mk/checks.mk
-include mk/scan.mk

# SIGN-OFF
.PHONY: help lock test signoff early
help:
	@echo "make test      lock, design, bench and mutants through the sign-off command"
	@echo "make ci        test, then the flow through detailed routing and its checks"
	@echo "make signoff   every stage from a clean checkout to GDS, then the whole sign-off"
	@echo "make model     the protocol models (outside CI)"

lock:
	signoff lock

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/test
