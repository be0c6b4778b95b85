# Danville-RCFE sign-off configuration, revision A
include = ["signoff/rcfe.limits.toml", "signoff/grade_rcfe.toml", "signoff/rcfe_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/rcfe/synth.v"
def = "build/rcfe/final.def"
gds = "build/rcfe/final.gds"

# Macro pin monitor
# It binds into the macros, which the design's own bench may not do, so it
# runs as a bench of its own with the same runs.
[[extra_bench]]
top = "rcfe_tb_macros"
files = ["tb/rcfe_tb_pkg.sv", "tb/rcfe_tb_axi.sv", "tb/rcfe_tb.sv", "tb/rcfe_tb_macros.sv"]
plusargs = [
  "+test=workload +axi_phase=0",
  "+test=lms_adapt +axi_phase=1",
  "+test=servo_zone +axi_phase=0",
  "+test=gate_pulses +axi_phase=1",
  "+test=limits +axi_phase=0",
  "+test=servo_formats +axi_phase=1",
  "+test=registers +axi_phase=0",
  "+test=registers +axi_phase=1",
  "+test=resets +axi_phase=0",
  "+test=resets +axi_phase=1",
  "+test=context +axi_phase=1",
  "+test=capture +axi_phase=0",
]
