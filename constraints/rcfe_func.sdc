# rcfe functional mode
# The speed grade's file, constraints/grade_LEVEL.sdc, is read first: it gives
# the main clock's period and the port budgets.

set_units -time ps -capacitance fF

# Main clock
create_clock -name clk -period $grade_clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock
# The divider's clock gate passes every second edge of clk, so axi_clk is a
# generated clock of clk on the gate's output and every crossing is synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clk_div/u_gate/u_icg/GCLK]
set_clock_uncertainty -setup 22 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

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

# Scan enable held low
# Shift mode is timed by its own file, so this mode sees every clock gate and
# scan flop in its functional state.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# ADC samples, west
set adc_inputs [get_ports {adc_rd0_even[*] adc_rd0_odd[*] adc_rd1_even[*] adc_rd1_odd[*]}]
set_input_delay {*}$clk_outside -max $grade_adc_input $adc_inputs
set_input_delay {*}$clk_outside -min 0 $adc_inputs

# PHY codes, west
set phy_outputs [get_ports {phy_phase_code[*] phy_gain_rd0[*] phy_gain_rd1[*] phy_offset_rd0[*] phy_offset_rd1[*]}]
set_output_delay {*}$clk_outside -max $grade_phy_output $phy_outputs
set_output_delay {*}$clk_outside -min 0 $phy_outputs

# Formatter gates, east
set fmt_inputs [get_ports {fmt_servo_gate fmt_read_gate}]
set_input_delay {*}$clk_outside -max $grade_fmt_input $fmt_inputs
set_input_delay {*}$clk_outside -min 0 $fmt_inputs

# Equalized samples and servo results, east
set east_outputs [get_ports {eq_sample_even[*] eq_sample_odd[*] eq_valid servo_result[*] servo_valid}]
set_output_delay {*}$clk_outside -max $grade_east_output $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

# AXI phase, north
set_input_delay {*}$clk_outside -max $grade_phase_input [get_ports clk_axi_phase]
set_input_delay {*}$clk_outside -min 0 [get_ports clk_axi_phase]

# AXI4-Lite slave, north
set axi_inputs [get_ports {axi_aresetn axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_outside -max $grade_axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $grade_axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Main reset, north
set_input_delay {*}$clk_outside 0 [get_ports rst_n]

# rst_n is asynchronous and enters through the two-flop synchronizer, so only
# the wire to its first stage is bounded, to one clock period and against no
# clock latency.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $grade_rst_max_delay

# A hold check on an asynchronous input means nothing, so it is removed.
set_false_path -hold -from [get_ports rst_n]

# Scan ports, south
set_input_delay {*}$clk_outside 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside 0 [get_ports {scan_out[*]}]

# Scan data reaches no register while scan_en is low, so setup on the scan
# ports is checked in shift mode only. Hold stays checked here.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Same reason on the chain outputs
set_false_path -setup -to [get_ports {scan_out[*]}]
