# Danville-RCFE bench of revision B's function
# Revision B and the 1.5 GHz speed grade carry the function of the patched
# sources in build/revb/src, and both run this bench with the sixteen runs
# of the patched run list.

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
