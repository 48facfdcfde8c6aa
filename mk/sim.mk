# BENCH
BENCH_TOP     := rcu_tb
BENCH_DIR     ?= $(BUILD)/bench
BENCH_INCLUDE := .
BENCH_RTL      = $(wildcard rtl/*.v)
BENCH_MODELS  := tb/fakeram_256x128.v tb/ICGx2_ASAP7_75t_L.v tb/INVx1_ASAP7_75t_L.v tb/AO22x1_ASAP7_75t_L.v
BENCH_FILES   := tb/rcu_ref.sv tb/rcu_tb.sv
BENCH_RUNS    := tests/cases/bench_runs.txt
BENCH_PROBE   := tb/rcu_tb_registers.sv
BENCH_LIMIT_S ?= 120

.PHONY: bench bench-build bench-one bench-four-state bench-four-state-case bench-wait-case bench-mutant-case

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

# Four-state runs from an unknown start, one for each reset alone and for both, and one in
# which presetn is unknown at the access-phase edge of a read. A run passes only when the
# simulator exits cleanly, its last line is BENCH PASS and no control output was seen unknown.
# The probe of the register unit goes in by RTL names here and by netlist names below.
FOUR_STATE_RUNS := registers core_reset apb_reset both_resets apb_reset_race

bench-four-state:
	mkdir -p $(BENCH_DIR)
	@failed=0; \
	for test in $(FOUR_STATE_RUNS); do \
	  log=$(BENCH_DIR)/four_state.$$test.log; \
	  rc=0; \
	  timeout $(BENCH_LIMIT_S) $(call SIM_FOUR_STATE,$(BENCH_RTL) $(BENCH_PROBE)) +test=$$test +period_ns=0.714 > $$log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'unknown control output' $$log; then \
	    echo "pass  four-state $$test"; \
	  else \
	    failed=1; echo "FAIL  four-state $$test (exit $$rc)  $$(grep -m1 '^ERROR' $$log)"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The four-state check must fail on a copy of the RTL in which the top leaves release_slot
# undriven. The target passes when the check finds it, and stops if the edit no longer applies.
UNDRIVEN_DIR = $(BENCH_DIR)/undriven

bench-four-state-case:
	rm -rf $(UNDRIVEN_DIR)
	mkdir -p $(UNDRIVEN_DIR)
	cp $(BENCH_RTL) $(UNDRIVEN_DIR)/
	sed 's/\.release_slot *(release_slot)/.release_slot ()/' rtl/rcu.v > $(UNDRIVEN_DIR)/rcu.v
	@if cmp -s rtl/rcu.v $(UNDRIVEN_DIR)/rcu.v; then echo "the undriven release_slot edit does not apply to rtl/rcu.v"; exit 2; fi
	@rc=0; \
	timeout $(BENCH_LIMIT_S) $(call SIM_FOUR_STATE,$(addprefix $(UNDRIVEN_DIR)/,$(notdir $(BENCH_RTL)))) \
	  +test=registers +period_ns=0.714 > $(UNDRIVEN_DIR)/run.log 2>&1 || rc=$$?; \
	if [ $$rc -le 1 ] && grep -q 'unknown control output' $(UNDRIVEN_DIR)/run.log && \
	   [ "$$(tail -1 $(UNDRIVEN_DIR)/run.log)" != "BENCH PASS" ]; then \
	  echo "four-state check failed on the undriven release_slot: $$(grep -m1 'unknown control output' $(UNDRIVEN_DIR)/run.log)"; \
	else \
	  echo "four-state check missed the undriven release_slot (exit $$rc)"; exit 1; \
	fi

# The write wait check must fail when the drain holds bank group 0 for runs of three, one more than
# the schedule allows. The target passes when the check fires.
WAIT_CASE_LOG = $(BENCH_DIR)/wait_case.log

bench-wait-case: $(SIM_BENCH_BIN)
	@timeout $(BENCH_LIMIT_S) $(SIM_BENCH_RUN) +test=drain_schedule +drain_run=3 +period_ns=0.714 > $(WAIT_CASE_LOG) 2>&1; \
	grep 'FIGURE write_wait_longest_cycles' $(WAIT_CASE_LOG); \
	if grep -q '^BENCH FAIL' $(WAIT_CASE_LOG) && grep -q 'without a grant for more than' $(WAIT_CASE_LOG); then \
	  echo "wait check failed on runs of three: $$(grep -m1 'without a grant' $(WAIT_CASE_LOG))"; \
	else \
	  echo "wait check missed runs of three"; exit 1; \
	fi

# The errors run must fail on a copy of the RTL that holds survivor 111 of the mutants check, in
# which slot 28 counts a beat written after its release. The target passes when the run fails.
MUTANT_CASE_DIR   = $(BENCH_DIR)/mutant_111
MUTANT_CASE_PATCH = tests/cases/mutant_counting_unarmed.patch
MUTANT_CASE_LOG   = $(MUTANT_CASE_DIR)/errors.log

bench-mutant-case:
	rm -rf $(MUTANT_CASE_DIR)
	mkdir -p $(MUTANT_CASE_DIR)/copy/rtl
	cp $(BENCH_RTL) $(MUTANT_CASE_DIR)/copy/rtl/
	@patch -s -d $(MUTANT_CASE_DIR)/copy -p1 < $(MUTANT_CASE_PATCH) || { echo "$(MUTANT_CASE_PATCH) does not apply to rtl/"; exit 2; }
	@$(MAKE) --no-print-directory bench-one BENCH_DIR=$(MUTANT_CASE_DIR) TEST=+test=errors \
	  BENCH_RTL="$(addprefix $(MUTANT_CASE_DIR)/copy/rtl/,$(notdir $(BENCH_RTL)))" > $(MUTANT_CASE_LOG) 2>&1 || true
	@if grep -q '^BENCH FAIL' $(MUTANT_CASE_LOG) && grep -q 'release of slot 28' $(MUTANT_CASE_LOG); then \
	  echo "errors run failed on $(MUTANT_CASE_PATCH): $$(grep -m1 '^ERROR' $(MUTANT_CASE_LOG))"; \
	else \
	  echo "errors run missed $(MUTANT_CASE_PATCH): $$(grep -E '^BENCH|%Error' $(MUTANT_CASE_LOG) | tail -1)"; exit 1; \
	fi

# FOUR-STATE RUNS OF THE NETLIST
# The runs above on the netlist that the scan check read, with the kit's cell
# models that it gathered, from an unknown start. A run passes as on the RTL.
# The probe of the register unit is written from the netlist's register names.
# The bad case leaves the port release_valid undriven in a copy of the
# netlist, and must fail.
NETLIST_FOUR_STATE_DIR = $(BUILD)/netlist_four_state

# netlist_four_state FOLDER, NETLIST, MODELS
define netlist_four_state
python3 scripts/register_probe.py --netlist $(2) --out $(abspath $(1))/registers.sv || exit 2; \
failed=0; \
for test in $(FOUR_STATE_RUNS); do \
  log=$(abspath $(1))/$$test.log; \
  rc=0; \
  timeout $(BENCH_LIMIT_S) $(call SIM_FOUR_STATE_NETLIST,$(2) $(3) $(abspath $(1))/registers.sv) \
    +test=$$test +period_ns=0.714 > $$log 2> $$log.err || rc=$$?; \
  if [ $$rc -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'unknown control output' $$log; then \
    echo "pass  four-state netlist $$test"; \
  else \
    failed=1; echo "FAIL  four-state netlist $$test (exit $$rc)  $$(grep -m1 '^ERROR' $$log)"; \
  fi; \
done; \
[ $$failed -eq 0 ]
endef

.PHONY: netlist-four-state netlist-four-state-case
netlist-four-state: scan-check
	rm -rf $(NETLIST_FOUR_STATE_DIR)/design
	mkdir -p $(NETLIST_FOUR_STATE_DIR)/design
	@echo "netlist $(SCAN_NETLIST)"
	@$(call netlist_four_state,$(NETLIST_FOUR_STATE_DIR)/design,$(abspath $(SCAN_NETLIST)),$(abspath $(SCAN_WORK)/models.v))

netlist-four-state-case: scan-check
	rm -rf $(NETLIST_FOUR_STATE_DIR)/undriven
	mkdir -p $(NETLIST_FOUR_STATE_DIR)/undriven
	sed 's/\.Y(release_valid));/.Y());/' $(SCAN_NETLIST) > $(NETLIST_FOUR_STATE_DIR)/undriven/$(FLOW_TOP).v
	@if cmp -s $(SCAN_NETLIST) $(NETLIST_FOUR_STATE_DIR)/undriven/$(FLOW_TOP).v; then \
	  echo "the undriven release_valid edit does not apply to $(SCAN_NETLIST)"; exit 2; fi
	@rc=0; \
	timeout $(BENCH_LIMIT_S) $(call SIM_FOUR_STATE_NETLIST,$(abspath $(NETLIST_FOUR_STATE_DIR)/undriven/$(FLOW_TOP).v $(SCAN_WORK)/models.v)) \
	  +test=registers +period_ns=0.714 > $(NETLIST_FOUR_STATE_DIR)/undriven/run.log 2> $(NETLIST_FOUR_STATE_DIR)/undriven/run.err || rc=$$?; \
	if [ $$rc -le 1 ] && grep -q 'unknown control output' $(NETLIST_FOUR_STATE_DIR)/undriven/run.log && \
	   [ "$$(tail -1 $(NETLIST_FOUR_STATE_DIR)/undriven/run.log)" != "BENCH PASS" ]; then \
	  echo "four-state netlist check failed on the undriven release_valid: $$(grep -m1 'unknown control output' $(NETLIST_FOUR_STATE_DIR)/undriven/run.log)"; \
	else \
	  echo "four-state netlist check missed the undriven release_valid (exit $$rc)"; exit 1; \
	fi
