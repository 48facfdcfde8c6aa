# SIMULATOR COMMANDS
SIM_VERILATE ?= $(SIM) verilate
SIM_THREADS  ?= 4

# Two-state bench, built as the sign-off command builds it.
SIM_BENCH_BIN   = $(BENCH_DIR)/obj/$(BENCH_TOP)
SIM_BENCH_BUILD = $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
                  --x-initial unique --x-assign unique -O1 --build-jobs $(SIM_THREADS) \
                  --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) --top-module $(BENCH_TOP) \
                  $(addprefix -I,$(BENCH_INCLUDE)) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
SIM_BENCH_RUN   = $(SIM_BENCH_BIN) +verilator+seed+1

# Four-state run of the same bench on the RTL files given as the argument.
SIM_FOUR_STATE  = $(SIM) sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 --seed 1 \
                  $(addprefix -I,$(BENCH_INCLUDE)) $(1) $(BENCH_MODELS) $(BENCH_FILES)

# Four-state run of the same bench on a netlist and its cell models, given as
# the argument, with the models' timing off. The simulator's warnings go to
# standard error, so that the bench's last line stays last on standard output.
SIM_FOUR_STATE_NETLIST = $(SIM) sim --top $(BENCH_TOP) --timescale 1ns/1ps -nospecify --threads 1 --seed 1 \
                         $(addprefix -I,$(BENCH_INCLUDE)) $(1) $(BENCH_FILES)
