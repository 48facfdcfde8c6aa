# PROJECT CHECKS
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := -lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef -lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              -lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef -lef $(KIT_LEF)/fakeram_256x128.lef
PLACED_DEF ?= $(BUILD)/rcu/detail_place/rcu.def
CHAIN_FILE ?= $(BUILD)/rcu/scan_stitch/chains.txt
FINAL_DEF ?= $(BUILD)/rcu/final/rcu.def

.PHONY: check-floorplan check-grid check-slvt check-cases checks

# Each check names the stage whose files it reads, so that make -j runs it
# after that stage.
check-floorplan: | $(detail_place_STAMP)
	tclsh scripts/floorplan_check.tcl -def $(PLACED_DEF) -settings flow/settings.tcl -chains $(CHAIN_FILE) $(CHECK_LEFS)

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
	  -chains tests/cases/floorplan_bad.chains $(CHECK_LEFS) >/dev/null 2>&1 || rc=$$?; \
	  [ $$rc -eq 1 ] || { echo "floorplan check passed its bad case (exit $$rc)"; exit 1; }
	@echo "every check failed on its bad case"

checks: check-cases check-floorplan check-grid check-slvt
