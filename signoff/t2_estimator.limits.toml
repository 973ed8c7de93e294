# t2_estimator limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks in functional mode
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 9.114
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

# FFT stream, adjacent to the north
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 10

# estimates, adjacent to the south
[[timing.port]]
name = ["est_*"]
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 10

# front-end samples, across the strip
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.6]

# P1 results, across the strip
[[timing.port]]
name = ["p1_*"]
modes = ["func"]
output_ns = [0.0, 4.6]
load_ff = 30

# control ring, half the ring period
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every port in scan shift, half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput of a 32K data symbol
[[goal]]
figure = "bench_symbol_cycles"
max = 28353

# outline fixed at RTL freeze: 5,121.60 x 1,024.38 um, 5:1 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5246400
max = 5246500
