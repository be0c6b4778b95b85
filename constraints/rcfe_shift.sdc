# rcfe scan shift mode

set_units -time ps -capacitance fF

# Shift clock
# axi_clk is not created here: with scan_en high the divider's gate passes
# every edge, so its registers shift on clk like all others.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Macros with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Scan enable held high
# Every clock gate is open and every scan flop takes its SI pin for the
# whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# Clock gates' test pins held low
# OpenSTA passes no rising edge through the kit's clock gate while it sees the
# test pin at 1, so every register behind a gate would go untimed. With the
# test pin at 0 and the enable unknown, it keeps the gate's one rising arc,
# which an open gate uses too. The timer warns on each of these pins that the
# value differs from scan_en's. The gates are found by their cell, whatever
# their instance name, so that no gate is left out.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"] -filter "lib_pin_name == SE"]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Scan chains, south
set_input_delay {*}$clk_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Functional inputs held by the tester
# The tester holds every functional input still while the chains shift, so
# these ports carry no timing in this mode.
set_case_analysis 0 [get_ports {adc_rd0_even[*] adc_rd0_odd[*] adc_rd1_even[*] adc_rd1_odd[*]}]

# Same reason for the formatter gates and the AXI phase
set_case_analysis 0 [get_ports {fmt_servo_gate fmt_read_gate clk_axi_phase}]

# Same reason for the AXI4-Lite inputs
set_case_analysis 0 [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]

# Both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n axi_aresetn}]

# Functional outputs
# The port registers shift with their chains, and the tester strobes only
# scan_out in this mode. The outputs keep a delay so that they stay timing
# endpoints, and the false path below takes them out of the budget.
set functional_outputs [get_ports {phy_phase_code[*] phy_gain_rd0[*] phy_gain_rd1[*] phy_offset_rd0[*] phy_offset_rd1[*] eq_sample_even[*] eq_sample_odd[*] eq_valid servo_result[*] servo_valid axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_output_delay {*}$clk_outside -max 0 $functional_outputs
set_output_delay {*}$clk_outside -min 0 $functional_outputs

# No functional output is strobed while the chains shift
set_false_path -to $functional_outputs
