# Sign-off of the metal-only revision fbs_meco at its 1 GHz speed grade, a change of metal and vias alone on the
# write-upgrade layout, under the same locked limits
include = ["signoff/fbs_1g.limits.toml", "signoff/fbs.sources.toml", "signoff/fbs.common.toml", "signoff/fbs_meco.common.toml"]
name = "fbs_meco_1g"
design = "meco/design.json"

[files]
synth = "build/meco/flow/1_synth.v"
def = "build/meco/flow/8_meco.def"
gds = "build/meco/flow/8_meco.gds"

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
