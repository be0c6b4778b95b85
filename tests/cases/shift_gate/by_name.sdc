# Scan shift with the gates' test pins held low, found by instance name as
# in release 1.3

set_units -time ps -capacitance fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# Scan enable held high
set_case_analysis 1 [get_ports scan_en]

# Clock gates' test pins held low, the gates found by their instance name
set_case_analysis 0 [get_pins */u_icg/SE]

# Gate enable
# In the block the enable comes from registers, so it is never constant here.
set_input_delay -clock clk 3000 [get_ports enable]

# Scan chain
set_input_delay -clock clk -max 3000 [get_ports scan_in]
set_input_delay -clock clk -min 0 [get_ports scan_in]
set_output_delay -clock clk -max 3000 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]

# Functional input held by the tester
set_case_analysis 0 [get_ports d]
