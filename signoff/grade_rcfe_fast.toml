# Danville-RCFE sign-off settings of the 1.5 GHz speed grade
# Each mode reads constraints/grade_rcfe_fast.sdc first. The locked limits
# budget clk_axi_phase themselves.
[vars]
grade = "rcfe_fast"
