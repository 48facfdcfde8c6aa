include = ["signoff/rcu.limits.toml", "signoff/rcu.common.toml"]
design = "eco/design.json"
patience = 4

[vars]
synth = "build/eco/synth/rcu.v"
final = "build/eco/patch_final"
start = "build/rcu/final/rcu.def"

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

# RELEASE 1.2 LAYOUT
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_084221_",
          "_108010_",
          "_108276_",
          "_108280_",
          "_108281_",
          "_108282_",
          "_108291_",
          "_108292_",
          "_108294_",
          "_114577_",
          "_114578_",
          "_114833_",
          "_114834_",
          "_116183_",
          "_116264_",
          "_124449_",
          "_124450_",
          "_124451_",
          "u_regs.first_valid$_SDFFE_PP0P_",
          "u_regs.first_kind[0]$_SDFFE_PP0P_",
          "u_regs.first_kind[1]$_SDFFE_PP0P_",
          "u_regs.first_kind[2]$_SDFFE_PP0P_",
          "u_regs.first_port[0]$_SDFFE_PP0P_",
          "u_regs.first_port[1]$_SDFFE_PP0P_",
          "u_regs.first_port[2]$_SDFFE_PP0P_"]
reason = "the gates of the old cones that the change left without loads are removed, and the seven new flops hang on leaves of the clk tree"

# ECO BOUNDS
# Derived in the plan, section Functional ECO, from the patch and its trial
# route.
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "cells_removed"
max = 18

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 860
