# Hackberry-MSF sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size corrected at trial synthesis to about 180,000 cells, with
# NUM_FLOWS at its lowest setting (the first estimate was 50,000 instances);
# ceiling at twice that
cells = 360000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ingress, the classifier abuts the block
[[timing.port]]
name = ["s*_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# egress, the traffic manager is across a channel
[[timing.port]]
name = ["m*_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# APB3 on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_throughput_gbps"
min = 512

[[goal]]
figure = "bench_latency_cycles"
max = 30

# outline that 46% utilization at 1.6:1 gives at the RTL freeze
# (die 402.09 x 254.31 um), with room for snapping to rows and tracks
[[goal]]
figure = "die_area_um2"
max = 102500
