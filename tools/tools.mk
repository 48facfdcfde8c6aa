# TOOL COMMANDS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Batch runs of a layout script
PNR_RUN = $(PNR) -no_init -exit

# Procs for the layout steps that need the layout tool's own commands
LAYOUT_STEPS := tools/layout.tcl

include tools/sim.mk
include tools/impl.mk
include tools/scan.mk
