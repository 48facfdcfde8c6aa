include = "signoff/rcu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rcu/synth/rcu.v"
def = "build/rcu/final/rcu.def"
gds = "build/rcu/final/rcu.gds"

[platform]
lef = ["build/tech/asap7_7m_tech.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_shift.sdc"]

# PORT BUDGETS OUTSIDE THE FUNCTIONAL INTERFACES
# The tester drives and samples the scan ports, so in func they get 40% of
# the period, and in shift every port keeps a small budget on the 10 ns clocks.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["in_*", "desc_*", "drain_*", "release_*", "apb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.285]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB4 protection attribute; the block grants every access alike"
