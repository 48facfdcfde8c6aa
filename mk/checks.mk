# PROJECT CHECKS
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := -lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef -lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              -lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef -lef $(KIT_LEF)/fakeram_256x128.lef
PLACED_DEF ?= $(BUILD)/rcu/detail_place/rcu.def
CHAIN_FILE ?= $(BUILD)/rcu/scan_stitch/chains.txt
FINAL_DEF ?= $(BUILD)/rcu/final/rcu.def
FINAL_CHAIN_FILE ?= $(BUILD)/rcu/cts/chains.txt
SPARE_RECORD ?= $(BUILD)/rcu/spares/spares.txt
PIN_TABLE := flow/pin_table.txt

.PHONY: check-floorplan check-floorplan-final check-grid check-slvt check-cases checks

# Each check names the stage whose files it reads, so that make -j runs it
# after that stage.
check-floorplan: | $(detail_place_STAMP)
	tclsh scripts/floorplan_check.tcl -def $(PLACED_DEF) -settings flow/settings.tcl -chains $(CHAIN_FILE) \
	    -pins $(PIN_TABLE) -spares $(SPARE_RECORD) $(CHECK_LEFS)

# The final layout against the same targets, with the chains in the order of
# the clock tree.
check-floorplan-final: | $(final_STAMP)
	tclsh scripts/floorplan_check.tcl -def $(FINAL_DEF) -settings flow/settings.tcl -chains $(FINAL_CHAIN_FILE) \
	    -pins $(PIN_TABLE) -spares $(SPARE_RECORD) $(CHECK_LEFS)

check-grid: | $(final_STAMP)
	tclsh scripts/grid_share.tcl $(FINAL_DEF)

check-slvt: | $(final_STAMP)
	tclsh scripts/slvt_share.tcl $(FINAL_DEF)

# Each check must fail on its bad case: exit 1 is a miss found, exit 2 a check that could not run.
check-cases:
	@rc=0; tclsh scripts/grid_share.tcl tests/cases/grid_share_over.def >/dev/null 2>&1 || rc=$$?; \
	  [ $$rc -eq 1 ] || { echo "grid share passed its bad case (exit $$rc)"; exit 1; }
	@rc=0; tclsh scripts/slvt_share.tcl tests/cases/slvt_share_over.v >/dev/null 2>&1 || rc=$$?; \
	  [ $$rc -eq 1 ] || { echo "SLVT share passed its bad case (exit $$rc)"; exit 1; }
	@rc=0; tclsh scripts/floorplan_check.tcl -def tests/cases/floorplan_bad.def -settings tests/cases/floorplan_bad.settings.tcl \
	  -chains tests/cases/floorplan_bad.chains -pins tests/cases/floorplan_bad.pins -spares tests/cases/floorplan_bad.spares \
	  $(CHECK_LEFS) > $(BUILD)/floorplan_bad.txt 2>&1 || rc=$$?; \
	  [ $$rc -eq 1 ] || { echo "floorplan check passed its bad case (exit $$rc)"; exit 1; }
	@for miss in "pin table gives" "not in the pin table" "spare clusters recorded" "recorded at" "tie-low net" \
	    "output should be open" "is missing" "from the nearest spare flop"; do \
	  grep -q "^MISS .*$$miss" $(BUILD)/floorplan_bad.txt || { echo "floorplan check missed '$$miss' in its bad case"; exit 1; }; \
	done
	@echo "every check failed on its bad case"

checks: check-cases check-floorplan check-floorplan-final check-grid check-slvt
