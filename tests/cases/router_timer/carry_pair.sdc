# Carry cell case, functional mode

set_units -time ps -capacitance fF

# Main clock, ideal
create_clock -name clk -period 740.5 [get_ports clk]
set_clock_transition 25 [get_clocks clk]

# Inputs and the chain output
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {load carry_in scan_in}]
set_load 1.5 [get_ports scan_out]

# Scan enable held low, as the functional mode holds it
set_case_analysis 0 [get_ports scan_en]
