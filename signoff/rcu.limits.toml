kind = "block"
kit = "asap7"
cells = 170000                  # ceiling: twice the planned 85,000 placed cells

[[corner]]
name = "SS"                     # 0.63 V, 100 C: setup and hold
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"                     # hold
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                # seven-layer stack: nothing above M7
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
[[timing.port]]
name = ["in_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["drain_req_*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["drain_row_*", "release_*"]
modes = ["func"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_intake_beats_per_cycle"
min = 5.0

[[goal]]
figure = "bench_drain_beats_per_cycle"
min = 5.0

[[goal]]
figure = "bench_max_drain_latency_cycles"
max = 9

# OUTLINE
# Frozen with the RTL at 56% utilization: die 367.632 x 185.760 um.
[[goal]]
figure = "die_area_um2"
max = 68300
