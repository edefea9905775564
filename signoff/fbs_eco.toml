# Sign-off of the write-upgrade revision fbs_eco at 800 MHz, an ECO on the base's routed database, under the same
# locked limits
include = ["signoff/fbs.limits.toml", "signoff/fbs.sources.toml", "signoff/fbs.common.toml", "signoff/fbs_eco.common.toml"]
name = "fbs_eco"
design = "eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/7_eco.def"
gds = "build/eco/flow/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]
