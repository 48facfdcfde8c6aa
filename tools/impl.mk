# SYNTHESIS
# gatesyn runs the Tcl script; its settings come from flow/settings.tcl and
# the environment that mk/flow.mk sets.
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_RUN = env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC_DIR=/opt/signoff \
            $(SYNTH) $(SYNTH_SCRIPT)

# LAYOUT
# laypnr runs the stage scripts of flow/, which keep to OpenROAD's commands.
# The layout of record was made at 5 threads, and the same count repeats it
# exactly.
LAYOUT_THREADS ?= 5
LAYOUT_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
LAYOUT_RUN = $(PNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Scripts and options that decide a result, so that a change reruns the step.
IMPL_TOOL_INPUTS := tools/impl.mk $(SYNTH_SCRIPT)
IMPL_TOOL_WORDS = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(LAYOUT_VERSION)

# EQUIVALENCE
# eqcheck proves the last netlist of the layout flow equal to the RTL, with
# the SRAMs compared at their pins. It refuses a path through a symbolic link
# and inputs in its own folder, so it runs in the resolved build folder with
# its inputs one folder below. The scan outputs leave the reference and a copy
# of the netlist, and scan_en is held low.
EQUIV_NETLIST ?= $(FLOW_RUN)/closing/$(FLOW_TOP).v
EQUIV_WALL ?= 1800
EQUIV_THREADS ?= 8
EQUIV_LIBS = $(shell FLOW_HOME=$(FLOW_HOME) TECH_DIR=$(TECH_DIR) tclsh <<< \
    'source flow/settings.tcl; puts [concat [corner_libs $$synth_corner $$flavours] [list $$macro_lib]]')

.PHONY: equiv
equiv: $(closing_STAMP)
	rm -rf $(FLOW_RUN)/equiv
	mkdir -p $(FLOW_RUN)/equiv/in
	$(SYNTH) ref --top $(FLOW_TOP) -G NUM_BANKS=$(NUM_BANKS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out -o $(FLOW_RUN)/equiv/in/ref.v $(RTL_FILES) > $(FLOW_RUN)/equiv/ref.log 2>&1 \
	    || { tail -20 $(FLOW_RUN)/equiv/ref.log; exit 1; }
	tclsh tools/equiv_netlist.tcl $(EQUIV_NETLIST) $(FLOW_RUN)/equiv/in/net.v $(FLOW_TOP) scan_out
	cp -r $(FLOW_RUN)/synth/stages $(FLOW_RUN)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
	  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
	  echo "liberty_files: [$(shell echo $(EQUIV_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	} > $(FLOW_RUN)/equiv/in/job.yaml
	cd $(realpath $(FLOW_RUN))/equiv && $(EQUIV) --config in/job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -5 equiv.log; test $$status -eq 0
