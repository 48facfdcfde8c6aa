# SCAN SHIFT CHECK
SCAN_DIR := $(BUILD)/scan
SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MODELS := tb/fakeram_256x128.v
SCAN_HIGH := rst_n presetn test_mode scan_en

# The netlist comes from the latest stage whose stamp is current, and the
# chain file from the latest stage up to that one which wrote it.
SCAN_ORDER := scan_stitch detail_place cts route_global route_detail eco closing final
SCAN_STAGE ?= $(lastword $(foreach stage,$(SCAN_ORDER),$(if $(wildcard $($(stage)_STAMP)),$(stage))))
scan_upto = $(if $(1),$(firstword $(1)) $(if $(filter $(SCAN_STAGE),$(firstword $(1))),,\
    $(call scan_upto,$(wordlist 2,$(words $(1)),$(1)))))
SCAN_CHAINS = $(lastword $(foreach stage,$(call scan_upto,$(SCAN_ORDER)),\
    $(wildcard $(FLOW_RUN)/$(stage)/chains.tsv) $(wildcard $(FLOW_RUN)/$(stage)/chains.txt)))
SCAN_WORK = $(SCAN_DIR)/$(SCAN_STAGE)
SCAN_NETLIST = $(firstword $(wildcard $(FLOW_RUN)/$(SCAN_STAGE)/$(FLOW_TOP).v) $(SCAN_WORK)/$(FLOW_TOP).v)

# Faults of the failing cases, all in one chain
SCAN_FAULTS := bypass open swap clock
SCAN_FAULT_CHAIN := 5
SCAN_FAULT_POSITION := 700

# scan_prepare NETLIST, WORK FOLDER, both as absolute paths
scan_prepare = python3 scripts/scan_shift.py prepare --netlist $(1) --chains $(SCAN_CHAINS) --out $(2) \
    --kit-models $(SCAN_KIT_MODELS) --models $(SCAN_MODELS) --high $(SCAN_HIGH) \
    && printf '%s\n' $(1) $(abspath scripts/scan_shift.sv) $(2)/models.v > $(2)/files.f

.PHONY: scan-check scan-check-bad scan-netlist

scan-netlist:
	@test -n "$(filter $(SCAN_STAGE),$(SCAN_ORDER))" \
	    || { echo "no current stage from scan_stitch on, name one of $(SCAN_ORDER) with SCAN_STAGE"; exit 2; }
	@test -n "$(SCAN_CHAINS)" || { echo "no chain file up to $(SCAN_STAGE)"; exit 2; }
	@echo "netlist of $(SCAN_STAGE), chains $(SCAN_CHAINS)"
	mkdir -p $(SCAN_WORK)
	test -f $(FLOW_RUN)/$(SCAN_STAGE)/$(FLOW_TOP).v || SCAN_DB=$(FLOW_RUN)/$(SCAN_STAGE)/$(FLOW_TOP).odb \
	    SCAN_NETLIST=$(SCAN_WORK)/$(FLOW_TOP).v $(PNR_RUN) scripts/scan_shift.tcl > $(SCAN_WORK)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_WORK)/netlist.log; exit 2; }

scan-check: scan-netlist
	$(call scan_prepare,$(abspath $(SCAN_NETLIST)),$(abspath $(SCAN_WORK)))
	$(call scan_sim,$(SCAN_WORK)) || { tail -20 $(SCAN_WORK)/sim.log; exit 2; }
	python3 scripts/scan_shift.py judge --out $(SCAN_WORK) --record $(SCAN_WORK)/record.txt

# Every fault must end in exit 1, a miss found. The shift itself must see
# bypass and open, while swap and clock show only in the netlist.
scan-check-bad: scan-netlist
	@for fault in $(SCAN_FAULTS); do \
	  work=$(abspath $(SCAN_DIR))/bad_$$fault; \
	  mkdir -p $$work; \
	  python3 scripts/scan_shift.py inject --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --fault $$fault \
	      --chain $(SCAN_FAULT_CHAIN) --position $(SCAN_FAULT_POSITION) --out $$work/$(FLOW_TOP).v || exit 2; \
	  { $(call scan_prepare,$$work/$(FLOW_TOP).v,$$work); } > $$work/prepare.log || { cat $$work/prepare.log; exit 2; }; \
	  $(call scan_sim,$$work) || { tail -20 $$work/sim.log; exit 2; }; \
	  rc=0; python3 scripts/scan_shift.py judge --out $$work --record $$work/record.txt > $$work/judge.log || rc=$$?; \
	  grep -h '^MISS' $$work/prepare.log $$work/judge.log; \
	  [ $$rc -eq 1 ] || { echo "scan shift check passed its $$fault case (exit $$rc)"; exit 1; }; \
	  case $$fault in bypass|open) grep -q '^MISS' $$work/shift.txt \
	      || { echo "the shift did not see the $$fault case"; exit 1; };; esac; \
	done
	@echo "scan shift check failed on every bad case"
