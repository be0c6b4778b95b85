# Danville-RCFE sign-off limits of the 1.5 GHz speed grade
# The same block, function, pins and outline as the 1.35 GHz part, closed at
# a main clock 10% faster. Every port budget is the 1.35 GHz part's scaled
# with the period (the abutted PHY, the formatter and the SoC's AXI fabric
# move to the same clock); the clock uncertainty is kept in picoseconds.
kind = "block"
kit = "asap7"

# Planned size: about 44,600 placed cells, as at 1.35 GHz; this is a ceiling
# at twice that
cells = 90000

[limits]
ir_drop_pct = 3

# Signal on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis (estimates): a context macro during a swap, a capture macro while writing
[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_256x32 = 4.0

# Main clock, 1.5 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, the main clock divided by two (750 MHz)
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.022]

# Scan shift at 100 MHz, as at 1.35 GHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# ADC samples, west, from the abutted PHY (300 ps of 741 ps at 1.35 GHz)
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.270]

# Phase, gain and offset codes, west, into the PHY's interpolator (370 ps of 741 ps)
[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [0.0, 0.333]

# Formatter gates, east (330 ps of 741 ps)
[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 0.297]

# AXI clock phase, north, on clk, budgeted like the other clk inputs from outside
[[timing.port]]
name = "clk_axi_phase"
modes = ["func"]
input_ns = [0.0, 0.297]

# Equalized samples, east (330 ps of 741 ps)
[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.297]

# Servo result bus, east (330 ps of 741 ps)
[[timing.port]]
name = "servo_*"
modes = ["func"]
output_ns = [0.0, 0.297]

# AXI4-Lite, north, 720 ps of the 1,333 ps AXI clock (800 ps of 1,481 ps)
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# Scan chains, 30% of the 10 ns shift period each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: two equalized samples every clock outside a swap
[[goal]]
figure = "bench_eq_samples_per_clock"
min = 2.0

# Fixed latencies, in clocks from the pin, the same as at 1.35 GHz
[[goal]]
figure = "bench_adc_to_eq_clocks"
max = 8

[[goal]]
figure = "bench_adc_to_phase_clocks"
max = 11

[[goal]]
figure = "bench_gate_to_context_clocks"
max = 6

# The 1.35 GHz part's outline: a 190.08 x 97.20 um die, so that the faster
# part drops into the same place in the SoC floorplan
[[goal]]
figure = "die_area_um2"
min = 18470
max = 18480
