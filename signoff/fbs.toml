# Sign-off of fbs at 800 MHz; the specification's limits come from the locked file
# The layout is built at the 1 GHz grade, so the functional mode passes the 800 MHz period to the constraints.
include = ["signoff/fbs.limits.toml", "signoff/fbs.sources.toml", "signoff/fbs.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]
vars = { CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]

# A fault of this design's own: the retry buffer's end-of-batch mutant, which only one case of the bench
# shows. The limits table run, which holds that case, must fail.
[[fault]]
name = "batch_end_to_t0"
patch = "tests/cases/mutants/batch_end_to_t0.patch"
fails = "bench:run/test=limits_table"
