# Sign-off of fbs at its 1 GHz speed grade, on the same layout as fbs
include = ["signoff/fbs_1g.limits.toml", "signoff/fbs.sources.toml", "signoff/fbs.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]

# The bench runs at 1.25 ns unless told otherwise, so the workload gets the grade's period ahead of the one
# that the sign-off appends.
[power]
workload = "test=workload +period_ns=1.0"
