# Sign-off of the metal-only revision fbs_meco at 800 MHz, a change of metal and vias alone on the write-upgrade
# layout, under the same locked limits
include = ["signoff/fbs.limits.toml", "signoff/fbs.sources.toml", "signoff/fbs.common.toml", "signoff/fbs_meco.common.toml"]
name = "fbs_meco"
design = "meco/design.json"

[files]
synth = "build/meco/flow/1_synth.v"
def = "build/meco/flow/8_meco.def"
gds = "build/meco/flow/8_meco.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]
