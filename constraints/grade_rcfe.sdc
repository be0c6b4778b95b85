# rcfe speed grade: 1.35 GHz
# What differs between the speed grades: the main clock's period and the
# port budgets, in ps. The mode files read it first. The AXI clock is the
# main clock divided by two and follows it.

# Main clock, 741 ps less half a picosecond of margin against rounding
set grade_clk_period 740.5

# rst_n's wire to the synchronizer, one clock period
set grade_rst_max_delay 740

# ADC samples in, west; PHY codes out, west
set grade_adc_input 300
set grade_phy_output 370

# Formatter gates and the AXI clock phase in; equalized samples and servo results out
set grade_fmt_input 330
set grade_phase_input 330
set grade_east_output 330

# AXI4-Lite, both ways, on the AXI clock
set grade_axi_budget 800
