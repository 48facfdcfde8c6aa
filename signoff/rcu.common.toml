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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 10 bits wide, so the byte offset, the upper strobes and the upper write data select nothing"

# SUPPLY FEED POINTS
# Written by flow/pdn.tcl (scripts/power_sources.tcl) from the frozen outline: the M7 feed
# array of 50 um, VSS offset from VDD by half a pitch, each point on a strap crossing.
[power]
sources.VDD = [["M7", 8.528, 5.136], ["M7", 59.152, 5.136], ["M7", 109.072, 5.136], ["M7", 158.992, 5.136], ["M7", 208.912, 5.136], ["M7", 258.832, 5.136], ["M7", 308.752, 5.136], ["M7", 358.672, 5.136], ["M7", 8.528, 55.312], ["M7", 59.152, 55.312], ["M7", 109.072, 55.312], ["M7", 158.992, 55.312], ["M7", 208.912, 55.312], ["M7", 258.832, 55.312], ["M7", 308.752, 55.312], ["M7", 358.672, 55.312], ["M7", 8.528, 105.488], ["M7", 59.152, 105.488], ["M7", 109.072, 105.488], ["M7", 158.992, 105.488], ["M7", 208.912, 105.488], ["M7", 258.832, 105.488], ["M7", 308.752, 105.488], ["M7", 358.672, 105.488], ["M7", 8.528, 155.664], ["M7", 59.152, 155.664], ["M7", 109.072, 155.664], ["M7", 158.992, 155.664], ["M7", 208.912, 155.664], ["M7", 258.832, 155.664], ["M7", 308.752, 155.664], ["M7", 358.672, 155.664]]
sources.VSS = [["M7", 33.488, 30.224], ["M7", 84.112, 30.224], ["M7", 134.032, 30.224], ["M7", 183.952, 30.224], ["M7", 233.872, 30.224], ["M7", 283.792, 30.224], ["M7", 333.712, 30.224], ["M7", 33.488, 80.400], ["M7", 84.112, 80.400], ["M7", 134.032, 80.400], ["M7", 183.952, 80.400], ["M7", 233.872, 80.400], ["M7", 283.792, 80.400], ["M7", 333.712, 80.400], ["M7", 33.488, 130.576], ["M7", 84.112, 130.576], ["M7", 134.032, 130.576], ["M7", 183.952, 130.576], ["M7", 233.872, 130.576], ["M7", 283.792, 130.576], ["M7", 333.712, 130.576], ["M7", 33.488, 180.752], ["M7", 84.112, 180.752], ["M7", 134.032, 180.752], ["M7", 183.952, 180.752], ["M7", 233.872, 180.752], ["M7", 283.792, 180.752], ["M7", 333.712, 180.752]]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "the APB bridge's request and acknowledge toggles, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_apb_reset.stage1", "u_apb.u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset pin into its own synchronizer: asynchronous assertion, synchronous release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin into the clk synchronizers (core and both output-gate copies) and the pclk copy inside the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.acc_wdata", "u_apb.acc_strb"]
to = ["u_apb.acc_addr", "u_apb.acc_write", "u_regs.clear_q", "u_regs.err_status", "u_regs.hash_mask"]
reason = "address, direction, write data and strobes are held in pclk from the request toggle until the acknowledge, and clk loads them only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rdata_q", "u_apb.err_q"]
to = ["u_apb.apb_prdata", "u_apb.pslverr_q"]
reason = "read data and error are held in clk until the next request, and pclk loads them only after the synchronized acknowledge toggle"
