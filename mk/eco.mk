# FUNCTIONAL ECO
# Release 1.3 is a change made on the release 1.2 database. rtl/ and tb/ stay
# as released, and the patches of eco/ are applied to a copy of them.
ECO_RUN     := $(BUILD)/eco
ECO_SOURCE  := $(ECO_RUN)/source
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

eco_source_HASH := $(call content_hash,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*),$(ECO_PATCHES))
eco_source_STAMP := $(ECO_SOURCE)/stamp.$(eco_source_HASH)
$(eco_source_STAMP):
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SOURCE) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the release netlist, on the patched copy.
eco_synth_HASH := $(call content_hash,eco/rtl.patch $(RTL_FILES) $(SDC_FILES) $(IMPL_TOOL_INPUTS),\
    eco/rtl.patch NUM_BANKS=$(NUM_BANKS) $(FLOW_SDC) $(SETTINGS_BASE) $(call settings_hash,SYNTHESIS) $(IMPL_TOOL_WORDS))
eco_synth_STAMP := $(ECO_RUN)/synth/stamp.$(eco_synth_HASH)
eco_synth_NETLIST := $(ECO_RUN)/synth/$(FLOW_TOP).v
$(eco_synth_STAMP): | $(eco_source_STAMP) $(TECH_STAMP)
	rm -rf $(ECO_RUN)/synth
	mkdir -p $(ECO_RUN)/synth
	$(FLOW_ENV) SYNTH_OUT=$(abspath $(ECO_RUN)/synth) SYNTH_TOP=$(FLOW_TOP) NUM_BANKS=$(NUM_BANKS) \
	    SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC="$(FLOW_SDC)" \
	    timeout $(STAGE_TIMEOUT) $(SYNTH_RUN) > $(ECO_RUN)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_RUN)/synth/synth.log; exit 1; }
	grep -h "cells$$" $(ECO_RUN)/synth/cells.rpt | head -1
	touch $@

.PHONY: eco-source eco-synth
eco-source: $(eco_source_STAMP)
eco-synth: $(eco_synth_STAMP)

# CONES OF THE CHANGED REGISTERS
# The changed ends are found by simulating both netlists, and their cones are
# written as edits for the layout.
PATCH_SETTINGS = FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(TECH_DIR) tclsh <<< 'source flow/settings.tcl; $(1)'
PATCH_PREFIX = $(shell $(call PATCH_SETTINGS,puts $$patch_prefix))
PATCH_LIBS = $(shell $(call PATCH_SETTINGS,puts [corner_libs $$synth_corner $$flavours]))
eco_cones_HASH := $(call content_hash,scripts/eco_cones.py,$(eco_synth_HASH) $(final_HASH) $(call settings_hash,FUNCTIONAL ECO))
eco_cones_STAMP := $(ECO_RUN)/cones/stamp.$(eco_cones_HASH)
$(eco_cones_STAMP): | $(eco_synth_STAMP) $(final_STAMP)
	rm -rf $(ECO_RUN)/cones
	mkdir -p $(ECO_RUN)/cones
	python3 scripts/eco_cones.py $(synth_NETLIST) $(eco_synth_NETLIST) $(FLOW_RUN)/final/$(FLOW_TOP).v \
	    $(ECO_RUN)/cones/edits.tcl $(ECO_RUN)/cones/report.txt $(PATCH_PREFIX) $(PATCH_LIBS)
	touch $@

# ECO LAYOUT STAGES
# eco_stage NAME, SCRIPT, STAGE BEFORE, FILES, WORDS
define eco_stage
$(1)_HASH := $$(call content_hash,flow/$(2).tcl $(FLOW_COMMON) $(4),$$($(3)_HASH) $$(eco_cones_HASH) $(5) LAYOUT_THREADS=$(LAYOUT_THREADS))
$(1)_STAMP := $(ECO_RUN)/$(1)/stamp.$$($(1)_HASH)
$(1)_DB := $(ECO_RUN)/$(1)/$(FLOW_TOP).odb
$$($(1)_STAMP): | $$($(3)_STAMP) $$(eco_cones_STAMP)
	rm -rf $(ECO_RUN)/$(1)
	mkdir -p $(ECO_RUN)/$(1)
	$$(FLOW_ENV) FLOW_IN=$$(abspath $$($(3)_DB)) FLOW_OUT=$$(abspath $$($(1)_DB)) \
	    FLOW_REPORTS=$$(abspath $(ECO_RUN)/$(1)/reports) PATCH_EDITS=$$(abspath $(ECO_RUN)/cones/edits.tcl) \
	    PATCH_CHAINS_IN=$$(abspath $(FLOW_RUN)/cts/chains.txt) \
	    timeout $$(STAGE_TIMEOUT) $$(LAYOUT_RUN) flow/$(2).tcl > $(ECO_RUN)/$(1)/$(1).log 2>&1 \
	    || { tail -20 $(ECO_RUN)/$(1)/$(1).log; exit 1; }
	touch $$@
endef

$(eval $(call eco_stage,patch_netlist,patch_netlist,final,flow/clock_tree.tcl flow/scan_chains.tcl,$(call settings_hash,FUNCTIONAL ECO)))

.PHONY: eco-cones eco-netlist
eco-cones: $(eco_cones_STAMP)
eco-netlist: $(patch_netlist_STAMP)

$(eval $(call eco_stage,patch_timing,patch_timing,patch_netlist,flow/extract_spef.tcl,$(call settings_hash,CLOSING)))
$(eval $(call eco_stage,patch_final,finish,patch_timing,flow/stream_gds.py,))

.PHONY: eco-route eco-final
eco-route: $(patch_timing_STAMP)
eco-final: $(patch_final_STAMP)

# EQUIVALENCE OF THE ECO NETLIST
# The recipe is the equivalence checker's, in tools/.
eco-equiv: $(patch_timing_STAMP)

# ECO CHECKS
# The flow check on the routed ECO database and its SPEF, and the scan shift
# through every chain of the ECO netlist with the new flops in their chain.
.PHONY: eco-flow-check eco-scan-check
eco-flow-check: $(patch_timing_STAMP)
	rm -rf $(ECO_RUN)/check
	mkdir -p $(ECO_RUN)/check
	$(FLOW_ENV) FLOW_IN=$(abspath $(patch_timing_DB)) FLOW_PENDING=$(abspath signoff/pending) \
	    FLOW_REPORTS=$(abspath $(ECO_RUN)/check) \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) flow/check.tcl > $(ECO_RUN)/check/check.log 2>&1; \
	status=$$?; cat $(ECO_RUN)/check/check.rpt 2>/dev/null || tail -20 $(ECO_RUN)/check/check.log; \
	test $$status -eq 0 && grep -qx "FLOW CHECK PASS" $(ECO_RUN)/check/check.rpt

ECO_SCAN_WORK := $(SCAN_DIR)/eco
eco-scan-check: SCAN_CHAINS = $(ECO_RUN)/patch_netlist/chains.txt
eco-scan-check: $(patch_final_STAMP)
	mkdir -p $(ECO_SCAN_WORK)
	$(call scan_prepare,$(abspath $(ECO_RUN)/patch_final/$(FLOW_TOP).v),$(abspath $(ECO_SCAN_WORK)))
	$(call scan_sim,$(ECO_SCAN_WORK)) || { tail -20 $(ECO_SCAN_WORK)/sim.log; exit 2; }
	python3 scripts/scan_shift.py judge --out $(ECO_SCAN_WORK) --record $(ECO_SCAN_WORK)/record.txt

# CLOCK ARRIVALS
# Every register's clock arrival on the released and on the ECO layout, each
# on the SPEF of its last repair stage.
ARRIVAL_RUN = $(FLOW_ENV) FLOW_IN=$(abspath $(1)) ARRIVAL_SPEF=$(abspath $(basename $(1)).spef) \
    ARRIVAL_OUT=$(abspath $(2)) FLOW_REPORTS=$(abspath $(ECO_RUN)/arrivals) \
    timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) scripts/clock_arrivals.tcl > $(basename $(2)).log 2>&1 \
    || { tail -20 $(basename $(2)).log; exit 1; }

.PHONY: eco-arrivals
eco-arrivals: $(patch_timing_STAMP)
	rm -rf $(ECO_RUN)/arrivals
	mkdir -p $(ECO_RUN)/arrivals
	$(call ARRIVAL_RUN,$(closing_DB),$(ECO_RUN)/arrivals/before.tsv)
	$(call ARRIVAL_RUN,$(patch_timing_DB),$(ECO_RUN)/arrivals/after.tsv)
	python3 scripts/arrival_compare.py $(ECO_RUN)/arrivals/before.tsv $(ECO_RUN)/arrivals/after.tsv \
	    $(ECO_RUN)/arrivals/compare.txt

# HAND-OFF VIEWS OF THE ECO
# Made and read back as for the released layout. The abstract must equal the
# released one, since ports, pins and outline are frozen.
ECO_VIEWS := $(ECO_RUN)/views
ECO_VIEWS_CHECK := $(ECO_RUN)/views_check
eco_views_HASH := $(call content_hash,flow/views.tcl flow/extract_spef.tcl scripts/supply_pins.tcl $(FLOW_COMMON),$(patch_final_HASH) $(VIEW_CORNERS) $(VIEW_MODES))
eco_views_STAMP := $(ECO_VIEWS)/stamp.$(eco_views_HASH)
$(eco_views_STAMP): | $(patch_final_STAMP) $(grid_STAMP)
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	for session in $(VIEW_CORNERS) $(VIEW_MODES); do \
	    case $$session in func|shift) sdc=rcu_$$session.sdc;; *) sdc=rcu_func.sdc;; esac; \
	    $(FLOW_ENV) FLOW_IN=$(abspath $(patch_final_DB)) FLOW_SESSION=$$session FLOW_SDC=$(abspath constraints)/$$sdc \
	        FLOW_VIEWS=$(abspath $(ECO_VIEWS)) FLOW_SOURCES=$(abspath $(VIEW_SOURCES)) \
	        FLOW_REPORTS=$(abspath $(ECO_VIEWS)/reports) \
	        timeout $(STAGE_TIMEOUT) $(LAYOUT_RUN) flow/views.tcl > $(ECO_VIEWS)/views_$$session.log 2>&1 \
	        || { tail -20 $(ECO_VIEWS)/views_$$session.log; exit 1; }; \
	done
	touch $@

.PHONY: eco-views eco-views-check eco-handoff
eco-views: $(eco_views_STAMP)

eco-views-check: $(eco_views_STAMP) $(views_STAMP)
	rm -rf $(ECO_VIEWS_CHECK)
	mkdir -p $(ECO_VIEWS_CHECK)
	VIEWS_DIR=$(abspath $(ECO_VIEWS)) VIEWS_WORK=$(abspath $(ECO_VIEWS_CHECK)) VIEWS_TECH_LEF=$(TECH_LEF) \
	    timeout $(STAGE_TIMEOUT) $(VIEWS_OPENROAD) scripts/views_model.tcl > $(ECO_VIEWS_CHECK)/model.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS_CHECK)/model.log; exit 1; }
	for session in $(VIEWS_TIMING); do \
	    mode=$${session%/*}; corner=$${session#*/}; \
	    VIEWS_DIR=$(abspath $(ECO_VIEWS)) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	        FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(abspath $(TECH_DIR)) FLOW_SETTINGS=$(abspath flow/settings.tcl) \
	        timeout $(STAGE_TIMEOUT) $(VIEWS_STA) scripts/views_timing.tcl > $(ECO_VIEWS_CHECK)/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_VIEWS_CHECK)/timing_$${mode}_$$corner.log; exit 1; }; \
	done
	$(VIEWS_PYTHON) scripts/views_check.py all --views $(ECO_VIEWS) --final $(ECO_RUN)/patch_final \
	    --logs $(ECO_VIEWS_CHECK) --sources $(VIEW_SOURCES) --kit-lyt $(KIT_LYT) > $(ECO_VIEWS_CHECK)/views_check.txt; \
	    status=$$?; cat $(ECO_VIEWS_CHECK)/views_check.txt; test $$status -eq 0
	grep -v '^# generated-by' $(FLOW_RUN)/views/rcu.lef > $(ECO_VIEWS_CHECK)/released.lef
	grep -v '^# generated-by' $(ECO_VIEWS)/rcu.lef > $(ECO_VIEWS_CHECK)/eco.lef
	cmp $(ECO_VIEWS_CHECK)/released.lef $(ECO_VIEWS_CHECK)/eco.lef && echo "abstract equal to the released one"

eco-handoff: eco-final eco-views eco-views-check
	@echo "ECO hand-off views in $(ECO_VIEWS), layout in $(ECO_RUN)/patch_final"

# PROOF OF THE FIRST-ERROR REGISTER
# The register unit of the patched RTL beside a reference of ERR_FIRST, with
# the clock gates held open. An event in the cycle of a clear cannot be told
# from one a cycle later at the ports, so this rule rests on the proof. The
# bad case, whose clear drops such an event, must fail it.
ECO_PROOF := $(ECO_RUN)/proof
ECO_PROOF_BAD := tests/cases/err_first_clear_late.patch
ECO_PROOF_LIMIT_S ?= 900

# eco_proof NAME, FOLDER OF rcu_regs.v
define eco_proof
rm -rf $(ECO_PROOF)/$(1)
mkdir -p $(ECO_PROOF)/$(1)
printf '%s\n' "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" \
    "read_verilog -sv proof_clock_gate.v" "read_verilog -sv rcu_regs.v" \
    "read_verilog -sv -formal proof_err_first.sv" "prep -flatten -top proof_err_first" "" "[files]" \
    $(abspath scripts/proof_clock_gate.v) $(abspath $(2)/rcu_regs.v) $(abspath scripts/proof_err_first.sv) \
    > $(ECO_PROOF)/$(1)/proof.sby
cd $(ECO_PROOF)/$(1) && timeout $(ECO_PROOF_LIMIT_S) sby -f proof.sby > sby.log 2>&1; \
    echo "$(1): $$(cat proof/status 2>/dev/null || echo no status)"
endef

.PHONY: eco-proof eco-proof-case
eco-proof-case: $(eco_source_STAMP)
	rm -rf $(ECO_PROOF)/bad_copy
	mkdir -p $(ECO_PROOF)/bad_copy/rtl
	cp $(ECO_SOURCE)/rtl/rcu_regs.v $(ECO_PROOF)/bad_copy/rtl/
	patch -s -d $(ECO_PROOF)/bad_copy -p1 < $(ECO_PROOF_BAD) || { echo "$(ECO_PROOF_BAD) does not apply"; exit 2; }
	$(call eco_proof,bad_case,$(ECO_PROOF)/bad_copy/rtl)
	grep -qx 'FAIL.*' $(ECO_PROOF)/bad_case/proof/status

eco-proof: eco-proof-case
	$(call eco_proof,design,$(ECO_SOURCE)/rtl)
	grep -qx 'PASS.*' $(ECO_PROOF)/design/proof/status

# BENCH ON THE PATCHED COPY
# The released bench targets, pointed at the patched RTL and bench.
ECO_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(ECO_RUN)/bench BENCH_INCLUDE=$(ECO_SOURCE) \
    BENCH_RTL="$(wildcard $(ECO_SOURCE)/rtl/*.v)" BENCH_FILES="$(ECO_SOURCE)/tb/rcu_ref.sv $(ECO_SOURCE)/tb/rcu_tb.sv"

.PHONY: eco-bench eco-four-state
eco-bench: $(eco_source_STAMP)
	rm -rf $(ECO_RUN)/bench/obj
	$(ECO_BENCH) bench

# The simulator of the four-state runs finds an include beside the working
# folder first, so these runs start inside the patched copy.
eco-four-state: $(eco_source_STAMP)
	mkdir -p $(ECO_RUN)/bench
	@failed=0; \
	for test in $(FOUR_STATE_RUNS); do \
	  log=$(abspath $(ECO_RUN))/bench/four_state.$$test.log; \
	  rc=0; \
	  ( cd $(ECO_SOURCE) && timeout $(BENCH_LIMIT_S) \
	    $(call SIM_FOUR_STATE,$(patsubst $(ECO_SOURCE)/%,%,$(wildcard $(ECO_SOURCE)/rtl/*.v))) \
	    +test=$$test +period_ns=0.714 ) > $$log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'unknown control output' $$log; then \
	    echo "pass  four-state $$test"; \
	  else \
	    failed=1; echo "FAIL  four-state $$test (exit $$rc)  $$(grep -m1 '^ERROR' $$log)"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# FOUR-STATE RUNS OF THE ECO NETLIST
# The released netlist's four-state runs on the ECO netlist, with the cell
# models that the ECO's scan check gathered, inside the patched copy so that
# its bench is the one read.
.PHONY: eco-netlist-four-state
eco-netlist-four-state: eco-scan-check
	rm -rf $(ECO_RUN)/netlist_four_state
	mkdir -p $(ECO_RUN)/netlist_four_state
	@cd $(ECO_SOURCE) && \
	$(call netlist_four_state,$(abspath $(ECO_RUN))/netlist_four_state,$(abspath $(ECO_RUN)/patch_final/$(FLOW_TOP).v $(ECO_SCAN_WORK)/models.v))

# PICTURES
# The ECO layout as the README shows it, and a second picture with the
# change's cells marked.
.PHONY: eco-picture
eco-picture: $(patch_final_STAMP)
	$(FLOW_ENV) FLOW_DEF=$(abspath $(ECO_RUN)/patch_final/$(FLOW_TOP).def) \
	    FLOW_PICTURE=$(abspath $(ECO_RUN)/patch_final/$(FLOW_TOP).png) \
	    FLOW_PICTURE_SUPPLY=false FLOW_PICTURE_WIRES=false FLOW_PICTURE_WIDTH=800 \
	    $(PICTURE_RUN) > $(ECO_RUN)/patch_final/picture.log 2>&1 \
	    || { tail -20 $(ECO_RUN)/patch_final/picture.log; exit 1; }
	$(FLOW_ENV) FLOW_DEF=$(abspath $(ECO_RUN)/patch_final/$(FLOW_TOP).def) \
	    FLOW_PICTURE=$(abspath $(ECO_RUN)/patch_final/$(FLOW_TOP)_change.png) \
	    FLOW_PICTURE_SUPPLY=false FLOW_PICTURE_WIRES=false FLOW_PICTURE_WIDTH=800 \
	    FLOW_PICTURE_CELLS="$(PATCH_PREFIX)* u_regs.first_*" \
	    $(PICTURE_RUN) > $(ECO_RUN)/patch_final/picture_change.log 2>&1 \
	    || { tail -20 $(ECO_RUN)/patch_final/picture_change.log; exit 1; }
