include = ["signoff/rcu.limits.toml", "signoff/rcu.common.toml"]
design = "design.json"
# The timing audits search from each of the 2,333 ports in turn, before and
# after the path exceptions, and take about 100 minutes a mode.
patience = 4

[vars]
synth = "build/rcu/synth/rcu.v"
final = "build/rcu/final"

[files]
synth = "$synth"
def = "$final/rcu.def"
gds = "$final/rcu.gds"


# FIRST-ERROR REGISTER
[[crossing]]
scheme = "qualified"
from = ["u_apb.acc_wdata", "u_apb.acc_strb"]
to = ["u_regs.first_valid", "u_regs.first_kind", "u_regs.first_port"]
reason = "the ERR_FIRST clear takes write data bit 0 and strobe 0, held in pclk from the request toggle until the acknowledge, only in the access cycle that follows the synchronized request toggle"
