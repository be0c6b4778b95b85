# Danville-RCFE sign-off limits of revision C
# Revision B's function at 1.35 GHz, laid out again on all layers for power
# at the operating workload, in revision A's outline with its pins. Every
# limit of the 1.35 GHz part holds; the power goal below is added.
kind = "block"
kit = "asap7"

# Planned size: about 44,600 placed cells, as revision A; this is a ceiling
# at twice that
cells = 90000

[limits]
ir_drop_pct = 3

# Signal on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis (estimates): a context macro during a swap, a capture macro while writing
# Power is taken over the workload run's stream of samples at 1.35 GHz, from
# the first line of the first data sector to the end of the last: clock
# edges 32,913 to 36,827 of the bench's 0.741 ns clock
[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram7_256x32 = 4.0
from_ns = 24388.533
to_ns = 27288.807

# Main clock, 1.35 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, the main clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.481
uncertainty_ns = [0.008, 0.022]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# ADC samples, west, from the abutted PHY
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.300]

# Phase, gain and offset codes, west, into the PHY's interpolator
[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [0.0, 0.370]

# Formatter gates, east
[[timing.port]]
name = "fmt_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# Equalized samples, east
[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.330]

# Servo result bus, east
[[timing.port]]
name = "servo_*"
modes = ["func"]
output_ns = [0.0, 0.330]

# AXI4-Lite, north, 800 ps of the 1,481 ps AXI clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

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

# Fixed latencies, in clocks from the pin
[[goal]]
figure = "bench_adc_to_eq_clocks"
max = 8

[[goal]]
figure = "bench_adc_to_phase_clocks"
max = 11

[[goal]]
figure = "bench_gate_to_context_clocks"
max = 6

# Outline fixed at RTL freeze: a 190.08 x 97.20 um die, from the synthesized
# area at 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 18470
max = 18480

# Power at the stream: standard cells at most 19.9 mW, 10% under revision B's
# 22.09 mW over the same window, plus the macros' 66.7 mW as sign-off counts
# them (their Liberty power and the assumed power above)
[[goal]]
figure = "power_mw"
max = 86.6
