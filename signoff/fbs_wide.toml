# Sign-off of the wide-memory derivative fbs_wide at 800 MHz: fbs_compact with the fault buffer in one macro
# The layout is built at the 1 GHz grade, so the functional mode passes the 800 MHz period to the constraints.
include = ["signoff/fbs_wide.limits.toml", "signoff/fbs_wide.sources.toml", "signoff/fbs_wide.common.toml"]
name = "fbs_wide"
design = "wide/design.json"

[files]
synth = "build/wide/flow/1_synth.v"
def = "build/wide/flow/6_final.def"
gds = "build/wide/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]
vars = { CORE_PERIOD_PS = "1250", SRAM_MASTERS = "fakeram_256x64 fakeregfile_128x64 fakeram7_256x256" }

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]
vars = { SRAM_MASTERS = "fakeram_256x64 fakeregfile_128x64 fakeram7_256x256" }
