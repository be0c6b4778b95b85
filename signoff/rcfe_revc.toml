# Danville-RCFE sign-off configuration, revision C
# Revision B's function at 1.35 GHz with the power changes of revc/rtl/,
# laid out again on all layers in revision A's outline, pins and top straps.
# The grade settings and the limits both give the stream's power window.
# They give the same bounds, which the include merge accepts, so a bound
# moved in either file stops every run of this configuration.
include = ["signoff/rcfe_revc.limits.toml", "signoff/grade_rcfe.toml", "signoff/rcfe_common.toml", "signoff/revb_bench.toml"]
name = "rcfe-revc"
design = "build/revc/design.json"
patience = 3

[files]
synth = "build/revc/synth.v"
def = "build/revc/final.def"
gds = "build/revc/final.gds"
