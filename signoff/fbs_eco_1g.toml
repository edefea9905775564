# Sign-off of the write-upgrade revision fbs_eco at its 1 GHz speed grade, an ECO on the base's routed database, under the same
# locked limits
include = ["signoff/fbs_1g.limits.toml", "signoff/fbs.sources.toml", "signoff/fbs.common.toml", "signoff/fbs_eco.common.toml"]
name = "fbs_eco_1g"
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/7_eco.def"
gds = "build/eco/flow/7_eco.gds"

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
