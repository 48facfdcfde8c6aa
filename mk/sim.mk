# BENCH
BENCH_TOP     := rcu_tb
BENCH_DIR     ?= $(BUILD)/bench
BENCH_INCLUDE := .
BENCH_RTL      = $(wildcard rtl/*.v)
BENCH_MODELS  := tb/fakeram_256x128.v tb/ICGx2_ASAP7_75t_L.v
BENCH_FILES   := tb/rcu_ref.sv tb/rcu_tb.sv
BENCH_RUNS    := tests/cases/bench_runs.txt
BENCH_LIMIT_S ?= 120

.PHONY: bench bench-build bench-one bench-four-state

bench-build: $(SIM_BENCH_BIN)

$(SIM_BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/rcu_tb_tests.svh
	mkdir -p $(BENCH_DIR)
	$(SIM_BENCH_BUILD) > $(BENCH_DIR)/build.log 2>&1 || { grep -m5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Every run from the list, one log each. A run passes only on BENCH PASS as its last verdict line.
bench: $(SIM_BENCH_BIN)
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/+verilator[^ ]*//g; s/^+//; s/ +/,/g; s/ //g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  timeout $(BENCH_LIMIT_S) $(SIM_BENCH_RUN) $$args +period_ns=0.714 > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  $$(grep -m1 '^ERROR' $$log)"; \
	  fi; \
	done < $(BENCH_RUNS); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-one: $(SIM_BENCH_BIN)
	$(SIM_BENCH_RUN) $(subst $(comma),$(space),$(TEST)) +period_ns=0.714

comma := ,
space := $(empty) $(empty)

bench-four-state:
	mkdir -p $(BENCH_DIR)
	$(SIM_FOUR_STATE) +test=registers +period_ns=0.714 > $(BENCH_DIR)/four_state.log 2>&1; \
	tail -1 $(BENCH_DIR)/four_state.log | grep -qx 'BENCH PASS'
