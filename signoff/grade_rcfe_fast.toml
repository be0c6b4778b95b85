# Danville-RCFE sign-off settings of the 1.5 GHz speed grade
# Each mode reads constraints/grade_rcfe_fast.sdc first. The locked limits
# budget clk_axi_phase themselves.
[vars]
grade = "rcfe_fast"

# Power, and with it the static drop, over the workload run's stream at this
# grade's clock: from the first sample line of the first data sector (line 16)
# to the end of the last line of the last one (line 3929). The bench drives
# stream line L at the falling clock edge C + L, C = 32,897, and its clock
# period is 0.666 ns (0.3335 and 0.333 ns rounded to the picosecond):
# 32,913 x 0.666 ns and 36,827 x 0.666 ns. tests/cases/test_power_window.py
# checks these bounds against the vector generator and the bench.
[power]
from_ns = 21920.058
to_ns = 24526.782
