# Sign-off of the wide-memory derivative at its 1 GHz speed grade, on the same layout as fbs_wide
include = ["signoff/fbs_wide_1g.limits.toml", "signoff/fbs_wide.sources.toml", "signoff/fbs_wide.common.toml"]
name = "fbs_wide_1g"
design = "wide/design.json"

[files]
synth = "build/wide/flow/1_synth.v"
def = "build/wide/flow/6_final.def"
gds = "build/wide/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]
vars = { SRAM_MASTERS = "fakeram_256x64 fakeregfile_128x64 fakeram7_256x256" }

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]
vars = { SRAM_MASTERS = "fakeram_256x64 fakeregfile_128x64 fakeram7_256x256" }

# The bench runs at 1.25 ns unless told otherwise, so the workload gets the grade's period ahead of the one
# that the sign-off appends.
[power]
workload = "test=workload +period_ns=1.0"
