# Sign-off of the compact derivative at its 1 GHz speed grade, on the same layout as fbs_compact
include = ["signoff/fbs_compact_1g.limits.toml", "signoff/fbs_compact.sources.toml", "signoff/fbs_compact.common.toml"]
name = "fbs_compact_1g"
design = "compact/design.json"

[files]
synth = "build/compact/flow/1_synth.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/6_final.gds"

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
