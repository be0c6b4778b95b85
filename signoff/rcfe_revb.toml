# Danville-RCFE sign-off configuration, revision B
# The metal-only respin: revision A's routed database with both patches of
# eco/ made on its spare cells.
include = ["signoff/rcfe.limits.toml", "signoff/rcfe_common.toml"]
name = "rcfe-revb"
design = "build/revb/design.json"
patience = 3

[files]
synth = "build/revb/synth.v"
def = "build/revb/final.def"
gds = "build/revb/final.gds"

# Runs past the bench's twelve
# The patched run list has sixteen runs. These four run as a bench of their
# own with the same top, and the design's bench takes the rest.
[[extra_bench]]
top = "rcfe_tb"
files = ["build/revb/src/tb/rcfe_tb_pkg.sv", "build/revb/src/tb/rcfe_tb_axi.sv", "build/revb/src/tb/rcfe_tb.sv"]
inc = ["build/revb/src"]
plusargs = [
  "+test=registers +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=swap_overrun +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
  "+test=overrun_edges +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=resets +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
]

# Macro pin monitor
# It binds into the macros, which the design's own bench may not do, so it
# runs as a bench of its own with the design bench's runs.
[[extra_bench]]
top = "rcfe_tb_macros"
files = ["build/revb/src/tb/rcfe_tb_pkg.sv", "build/revb/src/tb/rcfe_tb_axi.sv", "build/revb/src/tb/rcfe_tb.sv", "build/revb/src/tb/rcfe_tb_macros.sv"]
inc = ["build/revb/src"]
plusargs = [
  "+test=workload +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
  "+test=lms_adapt +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=servo_zone +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
  "+test=gate_pulses +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=limits +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
  "+test=servo_formats +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=registers +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
  "+test=swap_overrun +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=resets +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=context +axi_phase=1 +vectors=build/revb/src/tests/cases/vectors",
  "+test=loop_hold +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
  "+test=capture +axi_phase=0 +vectors=build/revb/src/tests/cases/vectors",
]

# Revision A's layout stands but for the wiring of the spares
[frozen]
start = "build/rcfe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision B is a metal-only respin that rewires spare cells on revision A's routed database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Recorded only: the nets whose wiring the change moved
[[goal]]
figure = "respin_nets_rerouted"
value = "nets_rerouted"
