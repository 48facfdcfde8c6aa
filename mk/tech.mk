# SEVEN-LAYER TECHNOLOGY
FLOW_HOME ?= /opt/orfs/flow
TECH_KIT ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR ?= build/tech

TECH_CELL_LEFS := $(TECH_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(TECH_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(TECH_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TECH_MACRO_LEF := $(TECH_KIT)/lef/fakeram_256x128.lef

TECH_LEF    := $(abspath $(TECH_DIR))/asap7_7m_tech.lef
TECH_LAYERS := $(abspath $(TECH_DIR))/layers.tcl
TECH_TRACKS := $(abspath $(TECH_DIR))/tracks.tcl
TECH_RCX    := $(abspath $(TECH_DIR))/rcx_7m.rules
TECH_LYT    := $(abspath $(TECH_DIR))/asap7_7m.lyt
TECH_LYP    := $(abspath $(TECH_DIR))/asap7_7m.lyp

# Content stamp
# The stamp name carries a hash of the script, the kit files and the output
# path, so a changed input reruns the set-up whatever the file dates say.
TECH_INPUTS := flow/setup_tech.tcl \
               $(TECH_KIT)/lef/asap7_tech_1x_201209.lef \
               $(TECH_KIT)/setRC.tcl \
               $(TECH_KIT)/openRoad/make_tracks.tcl \
               $(TECH_KIT)/rcx_patterns.rules \
               $(TECH_KIT)/KLayout/asap7.lyt \
               $(TECH_KIT)/KLayout/asap7.lyp \
               $(TECH_CELL_LEFS) $(TECH_MACRO_LEF)
TECH_HASH  := $(shell (cat $(TECH_INPUTS) 2>/dev/null; echo $(abspath $(TECH_DIR)) $(TECH_KIT)) | sha1sum | cut -c1-16)
TECH_STAMP := $(TECH_DIR)/stamp.$(TECH_HASH)

.PHONY: tech
tech: $(TECH_STAMP)

$(TECH_STAMP):
	@missing="$(filter-out $(wildcard $(TECH_INPUTS)),$(TECH_INPUTS))"; \
	if [ -n "$$missing" ]; then echo "tech: missing $$missing"; exit 1; fi
	rm -rf $(TECH_DIR)
	mkdir -p $(TECH_DIR)
	TECH_KIT=$(TECH_KIT) TECH_DIR=$(TECH_DIR) tclsh flow/setup_tech.tcl
	TECH_KIT=$(TECH_KIT) TECH_DIR=$(TECH_DIR) $(PNR_RUN) flow/setup_tech.tcl > $(TECH_DIR)/read_back.log 2>&1 \
	    || { tail -20 $(TECH_DIR)/read_back.log; exit 1; }
	tail -1 $(TECH_DIR)/read_back.log
	touch $@
