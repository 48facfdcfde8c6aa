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

[[allow]]
what = "unread_input"
names = ["desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "reserved descriptor fields, ignored as the interface specifies"
