# EQUIVALENCE OF THE ECO NETLIST
# eqcheck proves the patched layout's netlist equal to the patched RTL, as the
# equiv target does for the released one. The hints of both syntheses go in,
# since most of the netlist comes from the released synthesis.
ECO_EQUIV_DIR = $(BUILD)/eco/equiv
ECO_EQUIV_NETLIST = $(BUILD)/eco/patch_timing/$(FLOW_TOP).v

.PHONY: eco-equiv
eco-equiv:
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(SYNTH) ref --top $(FLOW_TOP) -G NUM_BANKS=$(NUM_BANKS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o $(ECO_EQUIV_DIR)/in/ref.v $(ECO_RTL) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/equiv_netlist.tcl $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR)/in/net.v $(FLOW_TOP) scan_out
	cp -r $(FLOW_RUN)/synth/stages $(ECO_EQUIV_DIR)/in/stages
	cp -r $(ECO_RUN)/synth/stages $(ECO_EQUIV_DIR)/in/eco_stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(FLOW_TOP)'" "verilog_design2_top: '$(FLOW_TOP)'" \
	    "liberty_files: [$(shell echo $(EQUIV_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk, pclk]" "control_rule: off" \
	    "constants: {scan_en: 0}" "hints: ['in/stages', 'in/eco_stages']" "threads: $(EQUIV_THREADS)" \
	    "budget_wall_s: $(EQUIV_WALL)" "report_json: 'report.json'" > $(ECO_EQUIV_DIR)/in/job.yaml
	cd $(realpath $(BUILD))/eco/equiv && $(EQUIV) --config in/job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -5 equiv.log; test $$status -eq 0
