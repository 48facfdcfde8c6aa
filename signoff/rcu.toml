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

