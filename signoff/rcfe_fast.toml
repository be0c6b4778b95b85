# Danville-RCFE sign-off configuration, the 1.5 GHz speed grade
# A new all-layer layout of revision B's function (the patched sources in
# build/revb/src) at a main clock of 666.5 ps, in revision A's outline and
# with its pins and top straps.
include = ["signoff/rcfe_fast.limits.toml", "signoff/grade_rcfe_fast.toml", "signoff/rcfe_common.toml", "signoff/revb_bench.toml"]
name = "rcfe-fast"
design = "build/fast/design.json"
patience = 3

[files]
synth = "build/fast/synth.v"
def = "build/fast/final.def"
gds = "build/fast/final.gds"
