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

# Power, and with it the static drop, over the workload run's stream at this
# grade's clock: from the first sample line of the first data sector (line 16)
# to the end of the last line of the last one (line 3929). The bench drives
# stream line L at the falling clock edge C + L, C = 32,897, and its clock
# period is 0.741 ns (0.3705 and 0.370 ns rounded to the picosecond):
# 32,913 x 0.741 ns and 36,827 x 0.741 ns. tests/cases/test_power_window.py
# checks these bounds against the vector generator and the bench.
[power]
from_ns = 24388.533
to_ns = 27288.807
