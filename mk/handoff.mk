# GRID AND DROP REPORTS
HANDOFF_REPORTS := $(FLOW_RUN)/reports
IR_SRAM_MW ?= 2.0
# Per-instance power from the last whole sign-off run when there is one, else
# the logic power spread by cell area.
IR_POWER ?= $(wildcard $(BUILD)/signoff/rcu/power/instances.tsv)
IR_LOGIC_MW ?= 72

.PHONY: grid-report ir-report
grid-report: $(final_STAMP)
	mkdir -p $(HANDOFF_REPORTS)
	tclsh scripts/grid_share.tcl $(FINAL_DEF) > $(HANDOFF_REPORTS)/grid_share.txt; \
	    status=$$?; cat $(HANDOFF_REPORTS)/grid_share.txt; test $$status -eq 0

ir-report: $(final_STAMP)
	mkdir -p $(HANDOFF_REPORTS)
	rm -f $(HANDOFF_REPORTS)/ir.txt
	$(FLOW_ENV) FLOW_IN=$(abspath $(final_DB)) FLOW_REPORTS=$(abspath $(HANDOFF_REPORTS)/ir) \
	    POWER_SOURCES=$(abspath $(VIEW_SOURCES)).toml IR_SRAM_MW=$(IR_SRAM_MW) IR_LOGIC_MW=$(IR_LOGIC_MW) \
	    IR_POWER=$(if $(IR_POWER),$(abspath $(IR_POWER))) IR_REPORT=$(abspath $(HANDOFF_REPORTS)/ir.txt) \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) flow/ir_report.tcl > $(HANDOFF_REPORTS)/ir.log 2>&1; \
	    status=$$?; cat $(HANDOFF_REPORTS)/ir.txt 2>/dev/null || tail -20 $(HANDOFF_REPORTS)/ir.log; \
	    test $$status -eq 0 && test -s $(HANDOFF_REPORTS)/ir.txt
