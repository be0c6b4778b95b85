# Danville-RCFE sign-off settings of the 1.35 GHz speed grade
# Each mode reads constraints/grade_rcfe.sdc first.
[vars]
grade = "rcfe"

# AXI clock phase, north, on clk
# The locked port entries name the axi_ prefix only; this input is budgeted
# at 330 ps on clk like the other clk inputs from outside.
[[timing.port]]
name = "clk_axi_phase"
modes = ["func"]
input_ns = [0.0, 0.330]
