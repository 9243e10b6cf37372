kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# adapter and sample clocks, functional mode
[[timing.clock]]
name = "adapt_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

# scan shift at 25 MHz
[[timing.clock]]
name = "adapt_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "sample_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.245]

# sample streams, west edge
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# packet streams, south edge
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# coefficient link, north edge
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# update throughput, 600/LANES cycles at the two lanes that trial synthesis set
[[goal]]
figure = "bench_update_cycles"
max = 300

# revision A outline, 2724.0 x 2094.12 um, from 58% utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5704400
