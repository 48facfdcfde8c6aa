# SCAN SHIFT SIMULATION
# Four-state run of a netlist with the kit's cell models and no timing, from
# a work folder that scripts/scan_shift.py has prepared.
SCAN_SIM_THREADS ?= 4
scan_sim = $(SIM) sim -f $(1)/files.f -I $(1) --top scan_shift_tb --timescale 1ns/1ps -nospecify \
           --threads $(SCAN_SIM_THREADS) --seed 1 +pattern=$(1)/pattern.mem +record=$(1)/record.txt \
           > $(1)/sim.log 2>&1
