# GRID AND DROP REPORTS
HANDOFF_REPORTS := $(FLOW_RUN)/reports
IR_SRAM_MW ?= 2.0
# Per-instance power from the power check of the last sign-off run when there
# is one, else the logic power spread by cell area, which reads low because
# the SRAMs then draw only their fixed share.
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

# VIEWS READ BACK
# The views are read as the chip would read them: the abstract and the models
# in one session, and the netlist, parasitics and hand-off constraints in a
# fresh timing session for each mode and corner, with the kit's Liberty only.
VIEWS_CHECK_DIR := $(FLOW_RUN)/views_check
VIEWS_TIMING := func/SS func/FF shift/SS shift/FF
VIEWS_STA ?= sta -no_init -no_splash -exit
VIEWS_OPENROAD ?= openroad -no_init -no_splash -exit
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: views-check views-check-bad handoff
views-check: $(views_STAMP)
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	VIEWS_DIR=$(abspath $(FLOW_RUN)/views) VIEWS_WORK=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_TECH_LEF=$(TECH_LEF) \
	    timeout $(STAGE_TIMEOUT) $(VIEWS_OPENROAD) scripts/views_model.tcl > $(VIEWS_CHECK_DIR)/model.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK_DIR)/model.log; exit 1; }
	for session in $(VIEWS_TIMING); do \
	    mode=$${session%/*}; corner=$${session#*/}; \
	    VIEWS_DIR=$(abspath $(FLOW_RUN)/views) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	        FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(abspath $(TECH_DIR)) FLOW_SETTINGS=$(abspath flow/settings.tcl) \
	        timeout $(STAGE_TIMEOUT) $(VIEWS_STA) scripts/views_timing.tcl > $(VIEWS_CHECK_DIR)/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_CHECK_DIR)/timing_$${mode}_$$corner.log; exit 1; }; \
	done
	$(VIEWS_PYTHON) scripts/views_check.py all --views $(FLOW_RUN)/views --final $(FLOW_RUN)/final \
	    --logs $(VIEWS_CHECK_DIR) --sources $(VIEW_SOURCES) --kit-lyt $(KIT_LYT) --pins $(PIN_TABLE) > $(VIEWS_CHECK_DIR)/views_check.txt; \
	    status=$$?; cat $(VIEWS_CHECK_DIR)/views_check.txt; test $$status -eq 0

# The committed constraints source a helper of the sign-off installation by
# its path. Written out unchanged, they must fail the check. An abstract with
# one pin moved, one added and one left out must fail the pin comparison.
views-check-bad:
	@mkdir -p $(BUILD)
	@rc=0; $(VIEWS_PYTHON) scripts/views_check.py sdc tests/cases/views_source.sdc > $(BUILD)/views_check_bad.txt 2>&1 || rc=$$?; \
	  grep FAIL $(BUILD)/views_check_bad.txt; \
	  [ $$rc -eq 1 ] || { echo "views check passed its bad case (exit $$rc)"; exit 1; }; \
	  [ $$(grep -c FAIL $(BUILD)/views_check_bad.txt) -eq 2 ] || { echo "views check missed the source line or the path"; exit 1; }
	@rc=0; $(VIEWS_PYTHON) scripts/views_check.py pins tests/cases/views_pins_bad.lef tests/cases/views_pins_bad.table \
	  > $(BUILD)/views_pins_bad.txt 2>&1 || rc=$$?; \
	  grep FAIL $(BUILD)/views_pins_bad.txt; \
	  [ $$rc -eq 1 ] && [ $$(grep -c FAIL $(BUILD)/views_pins_bad.txt) -eq 3 ] || { echo "views check missed a pin of its bad case (exit $$rc)"; exit 1; }
	@echo "views check failed on its bad cases"

# HAND-OFF
handoff: final views grid-report ir-report views-check views-check-bad
	@echo "hand-off views in $(FLOW_RUN)/views, layout in $(FLOW_RUN)/final, reports in $(HANDOFF_REPORTS)"
