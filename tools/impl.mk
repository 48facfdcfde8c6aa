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
LAYOUT_THREADS ?= 8
LAYOUT_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)
LAYOUT_RUN = $(PNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Scripts and options that decide a result, so that a change reruns the step.
IMPL_TOOL_INPUTS := tools/impl.mk $(SYNTH_SCRIPT)
IMPL_TOOL_WORDS = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(LAYOUT_VERSION)
