# Sign-off of the compact derivative fbs_compact at 800 MHz, the metal-only revision's function in a smaller L
# The layout is built at the 1 GHz grade, so the functional mode passes the 800 MHz period to the constraints.
include = ["signoff/fbs_compact.limits.toml", "signoff/fbs_compact.sources.toml", "signoff/fbs_compact.common.toml"]
name = "fbs_compact"
design = "compact/design.json"

[files]
synth = "build/compact/flow/1_synth.v"
def = "build/compact/flow/6_final.def"
gds = "build/compact/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]
