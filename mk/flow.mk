# IMPLEMENTATION FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_TOP := rcu
FLOW_RUN := $(BUILD)/rcu
NUM_BANKS ?= 16
FLOW_SDC ?= constraints/rcu_func.sdc
STAGE_TIMEOUT ?= 7200

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/open.tcl flow/report.tcl $(LAYOUT_STEPS)

# CONTENT STAMPS
# A stage's stamp is named by a hash of its scripts, the settings of its part
# of flow/settings.tcl, its options and the hash of the stage before it. A
# stage reruns when any of these change, whatever the file dates say, and so
# does every stage after it.
settings_hash = $(shell awk -v part="$(1)" '/^# [A-Z ]+$$/ { on = ($$0 == "# " part) } on' flow/settings.tcl | sha1sum | cut -c1-16)
content_hash = $(shell (echo '$(2)'; cat $(1) 2>/dev/null || echo missing $(1)) | sha1sum | cut -c1-16)

SETTINGS_BASE := $(call settings_hash,PLATFORM) $(call settings_hash,LIBRARY CELLS)
synth_HASH := $(call content_hash,$(RTL_FILES) $(SDC_FILES) $(IMPL_TOOL_INPUTS),\
    $(RTL_FILES) NUM_BANKS=$(NUM_BANKS) $(FLOW_SDC) $(SETTINGS_BASE) $(call settings_hash,SYNTHESIS) $(IMPL_TOOL_WORDS))
synth_STAMP := $(FLOW_RUN)/synth/stamp.$(synth_HASH)
synth_NETLIST := $(FLOW_RUN)/synth/$(FLOW_TOP).v

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(abspath $(TECH_DIR)) \
    FLOW_SETTINGS=$(abspath flow/settings.tcl) FLOW_SCRIPTS=$(abspath flow) FLOW_STEPS=$(abspath $(LAYOUT_STEPS)) \
    FLOW_TOP=$(FLOW_TOP) FLOW_SDC="$(abspath $(FLOW_SDC))" FLOW_THREADS=$(LAYOUT_THREADS)

# SYNTHESIS
$(synth_STAMP): | $(TECH_STAMP)
	rm -rf $(FLOW_RUN)/synth
	mkdir -p $(FLOW_RUN)/synth
	$(FLOW_ENV) SYNTH_OUT=$(abspath $(FLOW_RUN)/synth) SYNTH_TOP=$(FLOW_TOP) NUM_BANKS=$(NUM_BANKS) \
	    SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC="$(FLOW_SDC)" \
	    timeout $(STAGE_TIMEOUT) $(SYNTH_RUN) > $(FLOW_RUN)/synth/synth.log 2>&1 \
	    || { tail -20 $(FLOW_RUN)/synth/synth.log; exit 1; }
	grep -h "cells$$" $(FLOW_RUN)/synth/cells.rpt | head -1
	touch $@

# LAYOUT STAGES
# layout_stage NAME, SCRIPT, STAGE BEFORE, FILES, WORDS
define layout_stage
$(1)_HASH := $$(call content_hash,flow/$(2).tcl $(FLOW_COMMON) $(4),$$($(3)_HASH) $(5) LAYOUT_THREADS=$(LAYOUT_THREADS))
$(1)_STAMP := $(FLOW_RUN)/$(1)/stamp.$$($(1)_HASH)
$(1)_DB := $(FLOW_RUN)/$(1)/$(FLOW_TOP).odb
$$($(1)_STAMP): | $$($(3)_STAMP)
	rm -rf $(FLOW_RUN)/$(1)
	mkdir -p $(FLOW_RUN)/$(1)
	$$(FLOW_ENV) FLOW_IN="$$(if $$($(3)_DB),$$(abspath $$($(3)_DB)))" FLOW_NETLIST=$$(abspath $$(synth_NETLIST)) \
	    FLOW_OUT=$$(abspath $$($(1)_DB)) FLOW_REPORTS=$$(abspath $(FLOW_RUN)/$(1)/reports) \
	    timeout $$(STAGE_TIMEOUT) $$(LAYOUT_RUN) flow/$(2).tcl > $(FLOW_RUN)/$(1)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_RUN)/$(1)/$(1).log; exit 1; }
	touch $$@
endef

$(eval $(call layout_stage,floorplan,floorplan,synth,flow/pins.tcl flow/pin_table.txt,$(TECH_HASH) $(SETTINGS_BASE) $(call settings_hash,FLOORPLAN) $(call settings_hash,ROUTING)))
$(eval $(call layout_stage,grid,pdn,floorplan,scripts/feed_lattice.tcl scripts/power_sources.tcl,))
$(eval $(call layout_stage,scan_swap,scan_swap,grid,,))
$(eval $(call layout_stage,place,place,scan_swap,,$(call settings_hash,PLACEMENT)))
$(eval $(call layout_stage,spares,spares,place,,$(call settings_hash,SPARE CELLS)))
$(eval $(call layout_stage,scan_stitch,scan_stitch,spares,flow/scan_chains.tcl,))
$(eval $(call layout_stage,detail_place,detail_place,scan_stitch,,$(call settings_hash,PORT BUFFERS)))
$(eval $(call layout_stage,cts,cts,detail_place,flow/clock_tree.tcl flow/scan_chains.tcl,$(call settings_hash,CLOCK TREE)))
$(eval $(call layout_stage,route_global,route_global,cts,,$(call settings_hash,ROUTING)))
$(eval $(call layout_stage,route_detail,route_detail,route_global,,))
$(eval $(call layout_stage,eco,eco,route_detail,flow/port_buffers.tcl,$(call settings_hash,ECO)))
$(eval $(call layout_stage,closing,closing,eco,flow/extract_spef.tcl flow/clock_tree.tcl,$(call settings_hash,CLOSING)))
$(eval $(call layout_stage,final,finish,closing,flow/stream_gds.py,))

# TARGETS
.PHONY: synth floorplan spares place cts route final views picture flow-check
synth: $(synth_STAMP)
floorplan: $(grid_STAMP)
spares: $(spares_STAMP)
place: $(detail_place_STAMP)
cts: $(cts_STAMP)
route: $(closing_STAMP)
final: $(final_STAMP) $(FLOW_RUN)/final/$(FLOW_TOP).png

# Picture of the last DEF of a stage, PICTURE_STAGE=detail_place by default.
PICTURE_STAGE ?= detail_place
PICTURE_WIDTH ?= 1200
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
picture:
	test -f $(FLOW_RUN)/$(PICTURE_STAGE)/$(FLOW_TOP).def
	$(FLOW_ENV) FLOW_DEF=$(abspath $(FLOW_RUN)/$(PICTURE_STAGE)/$(FLOW_TOP).def) \
	    FLOW_PICTURE=$(abspath $(FLOW_RUN)/$(PICTURE_STAGE)/$(FLOW_TOP).png) FLOW_PICTURE_SUPPLY=false \
	    FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE_RUN) > $(FLOW_RUN)/$(PICTURE_STAGE)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_RUN)/$(PICTURE_STAGE)/picture.log; exit 1; }
	@echo $(FLOW_RUN)/$(PICTURE_STAGE)/$(FLOW_TOP).png

# The picture of the final layout, for the README, leaves out the wires and
# the supply grid, so that the SRAM row and the cell bands show.
$(FLOW_RUN)/final/$(FLOW_TOP).png: $(final_STAMP)
	$(FLOW_ENV) FLOW_DEF=$(abspath $(FLOW_RUN)/final/$(FLOW_TOP).def) FLOW_PICTURE=$(abspath $@) \
	    FLOW_PICTURE_SUPPLY=false FLOW_PICTURE_WIRES=false FLOW_PICTURE_WIDTH=800 \
	    $(PICTURE_RUN) > $(FLOW_RUN)/final/picture.log 2>&1 \
	    || { tail -20 $(FLOW_RUN)/final/picture.log; exit 1; }

# The same picture with the spare cells marked, for the integration notes.
$(FLOW_RUN)/final/$(FLOW_TOP)_spares.png: $(final_STAMP)
	$(FLOW_ENV) FLOW_DEF=$(abspath $(FLOW_RUN)/final/$(FLOW_TOP).def) FLOW_PICTURE=$(abspath $@) \
	    FLOW_PICTURE_SUPPLY=false FLOW_PICTURE_WIRES=false FLOW_PICTURE_WIDTH=800 FLOW_PICTURE_CELLS="spare_*" \
	    $(PICTURE_RUN) > $(FLOW_RUN)/final/picture_spares.log 2>&1 \
	    || { tail -20 $(FLOW_RUN)/final/picture_spares.log; exit 1; }

.PHONY: spare-picture
spare-picture: $(FLOW_RUN)/final/$(FLOW_TOP)_spares.png

# HAND-OFF VIEWS
# A session for each corner's timing model and parasitics, and one for each
# mode's constraints.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SOURCES := $(FLOW_RUN)/grid/reports/power_sources
views_HASH := $(call content_hash,flow/views.tcl flow/extract_spef.tcl scripts/supply_pins.tcl $(FLOW_COMMON),$(final_HASH) $(VIEW_CORNERS) $(VIEW_MODES))
views_STAMP := $(FLOW_RUN)/views/stamp.$(views_HASH)
$(views_STAMP): | $(final_STAMP)
	rm -rf $(FLOW_RUN)/views
	mkdir -p $(FLOW_RUN)/views
	for session in $(VIEW_CORNERS) $(VIEW_MODES); do \
	    case $$session in func|shift) sdc=rcu_$$session.sdc;; *) sdc=rcu_func.sdc;; esac; \
	    $(FLOW_ENV) FLOW_IN=$(abspath $(final_DB)) FLOW_SESSION=$$session FLOW_SDC=$(abspath constraints)/$$sdc \
	        FLOW_VIEWS=$(abspath $(FLOW_RUN)/views) FLOW_SOURCES=$(abspath $(VIEW_SOURCES)) \
	        FLOW_REPORTS=$(abspath $(FLOW_RUN)/views/reports) \
	        timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) flow/views.tcl > $(FLOW_RUN)/views/views_$$session.log 2>&1 \
	        || { tail -20 $(FLOW_RUN)/views/views_$$session.log; exit 1; }; \
	done
	ls $(FLOW_RUN)/views
	touch $@

views: $(views_STAMP)

# FLOW CHECK
# The routed block against the constraints, the macros, the supplies, the
# router's checker and the slack that signoff/pending does not excuse.
flow-check: $(closing_STAMP)
	rm -rf $(FLOW_RUN)/check
	mkdir -p $(FLOW_RUN)/check
	$(FLOW_ENV) FLOW_IN=$(abspath $(closing_DB)) FLOW_PENDING=$(abspath signoff/pending) \
	    FLOW_REPORTS=$(abspath $(FLOW_RUN)/check) \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) flow/check.tcl > $(FLOW_RUN)/check/check.log 2>&1; \
	status=$$?; cat $(FLOW_RUN)/check/check.rpt 2>/dev/null || tail -20 $(FLOW_RUN)/check/check.log; \
	test $$status -eq 0 && grep -qx "FLOW CHECK PASS" $(FLOW_RUN)/check/check.rpt

# The flow check must fail on a copy of the routed block with obstructions
# over the wires of one cell, which the router's checker marks. The target
# passes when the check fails on those markers.
FLOW_CHECK_BAD = $(FLOW_RUN)/check_bad

.PHONY: flow-check-bad
flow-check-bad: $(closing_STAMP)
	rm -rf $(FLOW_CHECK_BAD)
	mkdir -p $(FLOW_CHECK_BAD)
	CASE_IN=$(abspath $(closing_DB)) CASE_OUT=$(abspath $(FLOW_CHECK_BAD))/$(FLOW_TOP).odb \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) scripts/router_drc_case.tcl > $(FLOW_CHECK_BAD)/case.log 2>&1 \
	    || { tail -20 $(FLOW_CHECK_BAD)/case.log; exit 2; }
	ln -s $(abspath $(basename $(closing_DB))).spef $(FLOW_CHECK_BAD)/$(FLOW_TOP).spef
	@rc=0; $(FLOW_ENV) FLOW_IN=$(abspath $(FLOW_CHECK_BAD))/$(FLOW_TOP).odb FLOW_PENDING=$(abspath signoff/pending) \
	    FLOW_REPORTS=$(abspath $(FLOW_CHECK_BAD))/reports \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) flow/check.tcl > $(FLOW_CHECK_BAD)/check.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q '^FAIL router DRC' $(FLOW_CHECK_BAD)/reports/check.rpt \
	   && grep -qx 'FLOW CHECK FAIL' $(FLOW_CHECK_BAD)/reports/check.rpt; then \
	  echo "flow check failed on its bad case: $$(grep -m1 '^FAIL router DRC' $(FLOW_CHECK_BAD)/reports/check.rpt)"; \
	else \
	  echo "flow check missed the router DRC markers of its bad case (exit $$rc)"; \
	  grep -E '^(flow_router_drc|FAIL|FLOW CHECK)' $(FLOW_CHECK_BAD)/reports/check.rpt 2>/dev/null; exit 1; \
	fi

# SPARE ROUTING COST
# The clock tree stage's database routed globally with and without the
# spares, for the plan's routing bound.
.PHONY: spare-route-cost
spare-route-cost: $(cts_STAMP)
	rm -rf $(FLOW_RUN)/spare_route_cost
	mkdir -p $(FLOW_RUN)/spare_route_cost
	$(FLOW_ENV) FLOW_IN=$(abspath $(cts_DB)) FLOW_REPORTS=$(abspath $(FLOW_RUN)/spare_route_cost) \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) scripts/spare_route_cost.tcl > $(FLOW_RUN)/spare_route_cost/route_cost.log 2>&1 \
	    || { tail -20 $(FLOW_RUN)/spare_route_cost/route_cost.log; exit 1; }
	grep -E "^ROUTE COST|spare cells removed|Overflow:|Total wirelength|^M[1-7] " $(FLOW_RUN)/spare_route_cost/route_cost.log

# SPARE BUDGET
# The figures of the plan's section on spare cells: setup slack by unit, the
# delay of a detour through a spare, the hold fix at an input and the spares'
# power, on the final layout with the views' parasitics.
.PHONY: spare-budget
spare-budget: $(views_STAMP)
	rm -rf $(FLOW_RUN)/spare_budget
	mkdir -p $(FLOW_RUN)/spare_budget
	FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(abspath $(TECH_DIR)) SPARE_DEF=$(abspath $(FLOW_RUN)/final/$(FLOW_TOP).def) \
	    SPARE_SPEF_DIR=$(abspath $(FLOW_RUN)/views) SPARE_OUT=$(abspath $(FLOW_RUN)/spare_budget) \
	    timeout $(STAGE_TIMEOUT) openroad -no_init -no_splash -exit scripts/spare_budget.tcl \
	    > $(FLOW_RUN)/spare_budget/run.log 2>&1 || { tail -20 $(FLOW_RUN)/spare_budget/run.log; exit 1; }
	grep -A200 "^SETUP SLACK BY UNIT" $(FLOW_RUN)/spare_budget/run.log | grep -v "^\[\|^read " 
